# Picture of the metal-only change: the taken spares, the changed registers
# and every net of the change record highlighted over the routed layout

set platform_dir [file join [file normalize $::env(FLOW_BUILD)] platform]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach lef [glob [file join $platform_dir lef asap7sc7p5t_28_*.lef] [file join $platform_dir lef fake*.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Record
set spares {}
set registers {}
set nets {}
set record [open $::env(PICTURE_CHANGE)]
foreach line [split [read $record] "\n"] {
  switch [lindex $line 0] {
    taken { lappend spares [lindex $line 1] }
    register { lappend registers [lindex $line 1] }
    tapped - new { lappend nets [lindex $line 1] }
  }
}
close $record
if {[llength $spares] == 0} {
  error "metal_picture: no taken spare in $::env(PICTURE_CHANGE)"
}

# Area: the spares and registers with a margin of 6 um
set xs {}
set ys {}
foreach name [concat $spares $registers] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "metal_picture: no cell $name"
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin 6.0
set area [list [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] - $margin}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] - $margin}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] + $margin}] \
  [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] + $margin}]]
puts "metal_picture: [llength $spares] spares, [llength $registers] registers, [llength $nets] nets in [join $area { }] um"

# Spares and registers in one colour, the nets that the change routed in another
foreach name $spares {
  select -type Inst -name $name -highlight 0
}
foreach name $registers {
  select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight 0
}
foreach name $nets {
  select -type Net -name $name -highlight 1
}
save_image -area $area -resolution 0.02 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(PICTURE_PNG)
