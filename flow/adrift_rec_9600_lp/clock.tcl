# ADRIFT-REC clock settings

# Clock nets are estimated on M5, where the tree is routed, not at the
# platform's mean wire value.
set_wire_rc -clock -layer M5
