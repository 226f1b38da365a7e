# Picture of a stage from its DEF
read_lef $::env(LEF_TECH)
foreach lef [concat $::env(LEF_CELLS) $::env(LEF_MACROS)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# cells, macros and wires, without the grid
# With IMAGE_SIGNALS set to 0 only the clock nets are drawn over the macros.
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
set signals true
if {[info exists ::env(IMAGE_SIGNALS)] && !$::env(IMAGE_SIGNALS)} {
    set signals false
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $signals] $::env(IMAGE)
