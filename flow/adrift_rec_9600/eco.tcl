# ADRIFT-REC ECO settings

set eco_setup_margin 5
set eco_hold_margin 3

# hold ends that repair leaves, each mended with a delay cell ahead of the pin
set eco_delay_cell HB2xp67_ASAP7_75t_R
set eco_hold_pins {}
