# Picture of a saved layout, cells and pins without the supply grid

set platform_dir [file join [file normalize $::env(FLOW_BUILD)] platform]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach lef [glob [file join $platform_dir lef asap7sc7p5t_28_*.lef] [file join $platform_dir lef fake*.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1200}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(PICTURE_PNG)
