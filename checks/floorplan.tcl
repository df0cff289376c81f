# Holds a placed tld DEF to the floorplan and scan rules: the frozen
# outline, macro keep-outs and orientation, pin edges and layers, pins
# under macros, signal layers and scan chains.
#
#   CHECK_DEF=build/flow/place/tld_placed.def \
#   CHECK_SETTINGS=build/flow/floorplan/tld_floorplan.settings \
#   FLOW_BUILD=build/flow openroad -no_init -exit checks/floorplan.tcl

set failures 0
proc fail {message} {
  global failures
  puts "floorplan: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "floorplan: pass $message"
}

foreach name {CHECK_DEF CHECK_SETTINGS FLOW_BUILD} {
  if {![info exists ::env($name)]} {
    puts "floorplan: FAIL $name is not set"
    exit 2
  }
}
set project_dir [file normalize [file join [file dirname [info script]] ..]]

# Floorplan settings
# A missing key stops the check here, before any rule can pass without it.
if {[catch {
  set settings_file [open $::env(CHECK_SETTINGS)]
  set settings [dict create {*}[read $settings_file]]
  close $settings_file
} problem]} {
  puts "floorplan: FAIL cannot read the floorplan settings $::env(CHECK_SETTINGS): $problem"
  exit 2
}
foreach key {cell_area_um2 macro_area_um2 core_width_um core_height_um margin_um frozen_utilization
             macro_halo_um pin_halo_um} {
  if {![dict exists $settings $key]} {
    fail "the floorplan settings give no $key"
  } elseif {![string is double -strict [dict get $settings $key]]} {
    fail "the floorplan settings give $key as \"[dict get $settings $key]\", not a number"
  }
}
if {![dict exists $settings pins_under_macros]} {
  fail "the floorplan settings give no pins_under_macros"
} elseif {[catch {llength [dict get $settings pins_under_macros]}]} {
  fail "the floorplan settings give pins_under_macros as no list"
}
if {$failures == 0 && ([dict get $settings frozen_utilization] <= 0 || [dict get $settings frozen_utilization] > 1)} {
  fail "the floorplan settings give frozen_utilization as [dict get $settings frozen_utilization], not a fraction"
}
if {$failures > 0} {
  puts "floorplan: $failures failures"
  exit 1
}

set lef_dir [file join [file normalize $::env(FLOW_BUILD)] platform lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach lef [glob [file join $lef_dir asap7sc7p5t_28_*.lef] [file join $lef_dir fake*.lef]] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Outline
# The core, margin and starting utilization were frozen for the build, and
# the netlist that the floorplan step read must start within a point of
# that utilization.
set frozen_origin [dict get $settings margin_um]
set frozen_core [list [dict get $settings core_width_um] [dict get $settings core_height_um]]
set frozen_die [lmap size $frozen_core { expr {$size + 2 * $frozen_origin} }]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_size [list [um [$core dx]] [um [$core dy]]]
set die_size [list [um [$die dx]] [um [$die dy]]]
set outline_faults 0
foreach {what size frozen} [list core $core_size $frozen_core die $die_size $frozen_die] {
  foreach actual $size expected $frozen {
    if {abs($actual - $expected) > 0.0005} {
      fail [format "%s is %.3f x %.3f um, not the frozen %.3f x %.3f um" $what {*}$size {*}$frozen]
      incr outline_faults
      break
    }
  }
}
if {[um [$die xMin]] != 0 || [um [$die yMin]] != 0 || \
    abs([um [$core xMin]] - $frozen_origin) > 0.0005 || abs([um [$core yMin]] - $frozen_origin) > 0.0005} {
  fail [format "core starts at (%.3f, %.3f) um in a die from (%.3f, %.3f)" \
    [um [$core xMin]] [um [$core yMin]] [um [$die xMin]] [um [$die yMin]]]
  incr outline_faults
}
if {$outline_faults == 0} {
  pass [format "core %.3f x %.3f um and die %.3f x %.3f um, as frozen" {*}$core_size {*}$die_size]
}
set cell_area [dict get $settings cell_area_um2]
set frozen_util [expr {100.0 * [dict get $settings frozen_utilization]}]
set util [expr {100.0 * ($cell_area + [dict get $settings macro_area_um2]) / \
  ([lindex $core_size 0] * [lindex $core_size 1])}]
if {abs($util - $frozen_util) > 1.0} {
  fail [format "starting utilization %.1f%%, not within a point of the frozen %.1f%%" $util $frozen_util]
} else {
  pass [format "starting utilization %.1f%% (frozen %.1f%%, cells %.1f um2, macros %.1f um2)" $util $frozen_util \
    $cell_area [dict get $settings macro_area_um2]]
}

# Utilization of the checked layout, with and without spare cells
if {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) ne ""} {
  set placed_area 0.0
  set spare_area 0.0
  set spare_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[string match $::env(CHECK_SPARES) [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_cells
    }
  }
  set core_area [expr {[lindex $core_size 0] * [lindex $core_size 1]}]
  set macro_area [dict get $settings macro_area_um2]
  if {$spare_cells == 0} {
    fail "no cell matches $::env(CHECK_SPARES)"
  } else {
    pass [format "utilization %.2f%% with %d spare cells (%.1f um2), %.2f%% without" \
      [expr {100.0 * ($placed_area + $macro_area) / $core_area}] $spare_cells $spare_area \
      [expr {100.0 * ($placed_area - $spare_area + $macro_area) / $core_area}]]
  }
}

# Macros
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
if {abs($macro_area - [dict get $settings macro_area_um2]) > 1.0} {
  fail [format "macro area %.1f um2 differs from the floorplan's %.1f" $macro_area [dict get $settings macro_area_um2]]
}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
if {$counts ne [dict create fakeram_256x64 16 fakeram7_256x34 8] && \
    $counts ne [dict create fakeram7_256x34 8 fakeram_256x64 16]} {
  fail "macros are $counts, not 16 fakeram_256x64 and 8 fakeram7_256x34"
}

# Each macro's pins (the west edge of its LEF, so east when mirrored)
# face a macro of the same row whose pins face back, across a channel.
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 { return west }
    MY { return east }
    default { return "" }
  }
}
set channel_least 8.0
set channel_most 16.0
foreach inst $macros {
  set name [$inst getName]
  set side [pin_side $inst]
  if {$side eq ""} {
    fail "$name is [$inst getOrient], so its pins run along no long edge facing a channel"
    continue
  }
  set box [$inst getBBox]
  set partner ""
  set gap 1e9
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    if {$side eq "west"} {
      set distance [um [expr {[$box xMin] - [$other_box xMax]}]]
    } else {
      set distance [um [expr {[$other_box xMin] - [$box xMax]}]]
    }
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set partner $other
    }
  }
  if {$partner eq ""} {
    fail "$name faces its pins ($side) to no macro"
  } elseif {[pin_side $partner] eq $side} {
    fail "$name and [$partner getName] face the same way"
  } elseif {$gap < $channel_least || $gap > $channel_most} {
    fail [format "%s faces %s across %.2f um" $name [$partner getName] $gap]
  }
}
if {$failures == 0} {
  pass "[llength $macros] macros face their partners across pin channels"
}

# Keep-outs
# No standard cell may come within the floorplan's halo of a macro.
set halo [expr {round([dict get $settings macro_halo_um] * $dbu)}]
if {$halo <= 0} {
  fail "no macro halo in the floorplan settings"
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && \
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      if {$intruders < 5} {
        fail "[$inst getName] lies within the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass [format "no cell within %.2f um of a macro" [um $halo]]
} else {
  fail "$intruders cells in macro keep-outs"
}

# Pins
# North: m_axi_* and scan_*. West: tile_cmd_*, s_axil_*, cfg_*, clk and
# rst_n. South: idx_* west of state_*, all in the west half, so state_*
# are the pins nearest the shadow row. East: none. Each edge uses two
# layers, about half its pins on each.
proc expected_edge {name} {
  foreach {pattern edge} {
    m_axi_* north scan_* north
    tile_cmd_* west s_axil_* west cfg_* west clk west rst_n west
    idx_* south state_* south
  } {
    if {[string match $pattern $name]} { return $edge }
  }
  return none
}
set edge_layers {}
set idx_east 0
set state_west 1e12
set state_east 0
set pin_faults 0
set pin_spans {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "$name has no pin"
    incr pin_faults
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  if {[$shape yMax] == [$die yMax]} {
    set edge north
  } elseif {[$shape yMin] == [$die yMin]} {
    set edge south
  } elseif {[$shape xMin] == [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  if {$edge ne [expected_edge $name]} {
    fail "$name is on the $edge edge, not [expected_edge $name]"
    incr pin_faults
  }
  dict lappend edge_layers $edge $layer
  set low 1e12
  set high -1e12
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if {$edge in {north south}} {
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      } else {
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
      }
    }
  }
  lappend pin_spans $name $edge $low $high
  set x [$shape xMin]
  if {[string match idx_* $name]} { set idx_east [expr {max($idx_east, $x)}] }
  if {[string match state_* $name]} {
    set state_west [expr {min($state_west, $x)}]
    set state_east [expr {max($state_east, $x)}]
  }
}
if {$idx_east >= $state_west} {
  fail "idx_* pins reach east of state_* pins"
  incr pin_faults
}
if {$state_east > [$die xMax] / 2} {
  fail "state_* pins reach beyond the centre of the south edge"
  incr pin_faults
}
dict for {edge layers} $edge_layers {
  set used [lsort -unique $layers]
  if {[llength $used] != 2} {
    fail "$edge pins use [llength $used] layers ($used), not two"
    incr pin_faults
    continue
  }
  set first [llength [lsearch -all $layers [lindex $used 0]]]
  set share [expr {double($first) / [llength $layers]}]
  if {$share < 0.4 || $share > 0.6} {
    fail [format "%s pins are %.0f%% on %s" $edge [expr {100 * $share}] [lindex $used 0]]
    incr pin_faults
  }
  foreach layer $used {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > 7} {
      fail "$edge pins on $layer, above M7"
      incr pin_faults
    }
  }
}
if {$pin_faults == 0} {
  pass "pins by edge: [join [lmap {edge layers} $edge_layers { format "%s %d on %s" $edge [llength $layers] [lsort -unique $layers] }] {, }]"
}

# Pins under macros
# A macro lies along a die edge when the margin and its halo cover the gap
# (the shadow row). A pin on that edge is under it when the pin's span
# comes closer than the pin halo to the macro's span. Only the pins that
# the settings list may be there, and a listed pin under no macro fails
# too, so the list cannot go stale.
set reach [expr {round(([dict get $settings margin_um] + [dict get $settings macro_halo_um]) * $dbu)}]
set pin_halo [expr {round([dict get $settings pin_halo_um] * $dbu)}]
set allowed [dict get $settings pins_under_macros]
set macro_edges {}
set under {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach {edge gap low high} [list \
      south [expr {[$box yMin] - [$die yMin]}] [$box xMin] [$box xMax] \
      west [expr {[$box xMin] - [$die xMin]}] [$box yMin] [$box yMax] \
      north [expr {[$die yMax] - [$box yMax]}] [$box xMin] [$box xMax] \
      east [expr {[$die xMax] - [$box xMax]}] [$box yMin] [$box yMax]] {
    if {$gap > $reach} continue
    dict set macro_edges $edge 1
    foreach {name pin_edge pin_low pin_high} $pin_spans {
      if {$pin_edge ne $edge || [dict exists $under $name]} continue
      if {max($pin_low - $high, $low - $pin_high) < $pin_halo} {
        set axis [expr {$edge in {north south} ? "x" : "y"}]
        dict set under $name [format "%s (pin %s %.3f to %.3f um, macro %s %.3f to %.3f um, %s edge)" \
          [$macro getName] $axis [um $pin_low] [um $pin_high] $axis [um $low] [um $high] $edge]
      }
    }
  }
}
set under_faults 0
dict for {name where} $under {
  if {$name ni $allowed} {
    fail "pin $name lies under macro $where"
    incr under_faults
  }
}
foreach name $allowed {
  if {[$block findBTerm $name] eq "NULL"} {
    fail "pins_under_macros names $name, which is no port"
    incr under_faults
  } elseif {![dict exists $under $name]} {
    fail "pin $name is allowed under a macro but lies under none"
    incr under_faults
  }
}
if {$under_faults == 0} {
  set edges [lmap edge {south west north east} {
    if {![dict exists $macro_edges $edge]} continue
    set edge
  }]
  if {[llength $edges] == 0} {
    set edges_text "along a die edge"
  } elseif {[llength $edges] == 1} {
    set edges_text "along the [lindex $edges 0] edge"
  } else {
    set edges_text "along the [join [lrange $edges 0 end-1] {, }] and [lindex $edges end] edges"
  }
  if {$pin_halo > 0} {
    set message [format "no pin within %.2f um of a macro %s" [um $pin_halo] $edges_text]
  } else {
    set message "no pin under a macro $edges_text"
  }
  if {[llength $allowed] > 0} {
    append message " but the [llength $allowed] allowed ([join $allowed {, }])"
  }
  pass $message
}

# Signal layers
# The flow routes signals on M1 to M7 only, and no signal wire may lie
# above M7.
set place_script [open [file join $project_dir flow place.tcl]]
set text [read $place_script]
close $place_script
if {![regexp -line {^set_routing_layers -signal M(\d)-M(\d)} $text -> lowest highest]} {
  fail "flow/place.tcl sets no signal routing layers"
} elseif {$lowest < 1 || $highest > 7} {
  fail "flow/place.tcl routes signals on M$lowest-M$highest"
} else {
  pass "signals routed on M$lowest-M$highest"
}
# Routed signal wires, if any, are read from the DEF's NETS section, since
# supply straps on M8 and M9 lie in SPECIALNETS.
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
set high_wires 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(ROUTED|NEW) M(8|9) } $line]} {
    incr high_wires
  }
}
close $def_file
if {$high_wires > 0} {
  fail "$high_wires signal wire segments on M8 or M9"
}

# Scan chains
# Every flop is a scan flop on exactly one of 16 chains from scan_in[i]
# to scan_out[i], and each chain has the flops of one clock only.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set source [$driver findITerm CLK]
    if {$source eq "NULL"} { set source [$driver findITerm A] }
    if {$source eq "NULL"} { return "" }
    set net [$source getNet]
  }
  return ""
}
# Buffers and inverters, as repair leaves them (BUF, INV, HB, CKINVDC)
proc is_repeater {master} {
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}
proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Scan inputs and stages behind a net, through buffers and inverters
proc scan_loads {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 16} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[is_repeater [$inst getMaster]]} {
      lappend found {*}[scan_loads [repeater_output $inst] [expr {$depth + 1}]]
    }
  }
  return $found
}
proc reaches_port {net port depth} {
  if {$net eq "NULL" || $depth > 16} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      if {[reaches_port [repeater_output $inst] $port [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

# A build with spare cells names them (CHECK_SPARES, a pattern): spare flops
# stand on no chain and are counted apart.
set spare_pattern [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
set on_chain {}
set plain_flops 0
set scan_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match SDFH* $name]} {
    if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} {
      lappend spare_flops [$inst getName]
      continue
    }
    incr scan_flops
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flops have no scan"
}
set chain_faults 0
for {set chain 0} {$chain < 16} {incr chain} {
  set input [$block findBTerm scan_in\[$chain\]]
  if {$input eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    incr chain_faults
    continue
  }
  set net [$input getNet]
  set length 0
  set clocks {}
  while {1} {
    set next [scan_loads $net 0]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      fail "chain $chain forks after $length flops"
      incr chain_faults
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      fail "chain $chain meets [$flop getName] a second time"
      incr chain_faults
      break
    }
    dict set on_chain [$flop getName] $chain
    dict set clocks [clock_root $flop] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$length == 0} {
    fail "chain $chain is empty"
    incr chain_faults
  } elseif {![reaches_port $net scan_out\[$chain\] 0]} {
    fail "chain $chain does not end at scan_out\[$chain\]"
    incr chain_faults
  } elseif {[dict size $clocks] != 1 || [dict keys $clocks] eq ""} {
    fail "chain $chain mixes clocks [dict keys $clocks]"
    incr chain_faults
  } else {
    puts "floorplan: chain $chain, $length flops on [dict keys $clocks]"
  }
}
foreach name $spare_flops {
  if {[dict exists $on_chain $name]} {
    fail "spare flop $name is on chain [dict get $on_chain $name]"
    dict unset on_chain $name
  }
}
if {$spare_pattern ne ""} {
  if {[llength $spare_flops] == 0} {
    fail "no scan flop matches $spare_pattern"
  } else {
    puts "floorplan: [llength $spare_flops] spare flops off the chains"
  }
}
if {[dict size $on_chain] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
} elseif {$chain_faults == 0} {
  pass "$scan_flops scan flops on 16 chains"
}

if {$failures > 0} {
  puts "floorplan: $failures failures"
  exit 1
}
puts "floorplan: all rules hold"
