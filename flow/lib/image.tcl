# Picture of a stage from its DEF
read_lef $::env(LEF_TECH)
foreach lef [concat $::env(LEF_CELLS) $::env(LEF_MACROS)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# cells and macros, without the grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE)
