# Slew repair leaves the wide fanouts (a rotator select to 128 bits) as
# chains of inverter pairs. Timing repair on the placed estimates rebuilds
# them before the design is judged at placement.
repair_timing -setup -repair_tns 100
