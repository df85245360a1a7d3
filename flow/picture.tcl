source flow/settings.tcl
set stage $::env(PICTURE_STAGE)

read_lef $tech_lef
read_lef $cell_lef
read_lef $memory_lef
read_def $build_dir/$stage.def

save_image -width 900 \
    -display_option {Nets/Power 0} \
    -display_option {Nets/Ground 0} \
    $build_dir/$stage.png
