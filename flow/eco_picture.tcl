# Picture of the ECO's region: the cells that the change added, highlighted
# on the routed layout

set platform_dir [file join [file normalize $::env(FLOW_BUILD)] platform]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach lef [glob [file join $platform_dir lef asap7sc7p5t_28_*.lef] [file join $platform_dir lef fake*.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Added cells are named by the patch (eco_*) or are the new counter's flops;
# the region is their bounding box with a margin of 8 um.
set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [string match *output_stalls* [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added] == 0} {
  error "eco_picture: no added cell in $::env(PICTURE_DEF)"
}
set xs {}
set ys {}
foreach inst $added {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin 8.0
set area [list [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] - $margin}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] - $margin}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] + $margin}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] + $margin}]]
puts "eco_picture: [llength $added] cells in [join $area { }] um"

select -type Inst -name eco_* -highlight 0
select -type Inst -name *output_stalls* -highlight 0
save_image -area $area -resolution 0.05 \
  -display_option {Nets/* false} -display_option {Instances/Physical/* false} \
  $::env(PICTURE_PNG)
