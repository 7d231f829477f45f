source $::env(PLATFORM_DIR)/setRC.tcl

# The top's signal nets are mostly long buses between the partitions and the
# east strip, routed on M6 and M7. Their estimates take those layers' values
# in place of the platform's average of all layers.
set_wire_rc -signal -layers {M6 M7}

# Clock wires are estimated with M5's values in place of the platform's
# clock value, which has about two and a half times M5's resistance.
set_wire_rc -clock -layer M5
