# Picture of a stage from its DEF
read_lef $::env(LEF_TECH)
foreach lef [concat $::env(LEF_CELLS) $::env(LEF_MACROS)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# cells and macros, without the grid
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
