# Slew repair spaces the repeaters on the long routes for slew alone. Timing
# repair on the placed estimates resizes and respaces them.
repair_timing -setup -repair_tns 100
