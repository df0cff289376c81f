# Picture of the spare groups, highlighted on the routed layout

set platform_dir [file join [file normalize $::env(FLOW_BUILD)] platform]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach lef [glob [file join $platform_dir lef asap7sc7p5t_28_*.lef] [file join $platform_dir lef fake*.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}
if {$spares == 0} {
  error "spare_picture: no spare cell in $::env(PICTURE_DEF)"
}
puts "spare_picture: $spares spare cells"

select -type Inst -name spare_* -highlight 0
set box [[ord::get_db_block] getDieArea]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution 0.2 -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} $::env(PICTURE_PNG)
