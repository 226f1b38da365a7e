# The VDD pins drop from M9 to M8.
/^ *- VDD + NET VDD/,/ ;$/ s/+ LAYER M9 /+ LAYER M8 /
