# Block settings, slow-corner views and wire values for a layout stage
source $::env(BLOCK_DIR)/setup.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

foreach lib [concat $::env(LIB_CELLS) $::env(LIB_MACROS)] {
    read_liberty $lib
}
set_dont_use $dont_use_cells

# wire values
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives the grid layers no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
