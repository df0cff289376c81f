# Scan insertion for tld: flop swap after the floorplan, chains after the
# first global placement

set scan_chain_count 16
# Chain 15 takes the cfg_clk flops and chains 0 to 14 those of clk; the
# constraints give the scan ports the same clocks.
set scan_chain_clocks [concat [lrepeat 15 clk] cfg_clk]
set scan_enable_fanout 24

proc scan_ports_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap each DFFHQN for the SDFH of the same drive and threshold. With SE
# low the two load the same value, so names and nets stay as synthesized.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_ports_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavor]} {
      set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
      set inst_name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set scan [odb::dbInst_create $block $twin $inst_name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} {
          [$scan findITerm $pin] connect $net
        }
      }
      [$scan findITerm SE] connect $enable
      incr count
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match SDFH* $name] && ![string match ICG* $name]} {
      error "$name at [$inst getName] has no scan twin"
    }
  }
  puts "scan: $count flops replaced"
}

# Clock port of a flop, traced back through buffers, inverters and clock
# gates
proc scan_clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock of [$inst getName] has no driver"
    }
    set source [$driver findITerm CLK]
    if {$source eq "NULL"} {
      set source [$driver findITerm A]
    }
    if {$source eq "NULL"} {
      error "clock of [$inst getName] passes [$driver getName]"
    }
    set net [$source getNet]
  }
  error "clock of [$inst getName] is too deep"
}

# Stitch by location
# Each clock's flops are cut into horizontal bands, one a chain, and each
# band is threaded from west to east. SDFH has only QN, so every stage
# inverts the shifted data.
proc stitch_scan_chains {} {
  global scan_chain_count scan_chain_clocks
  set block [ord::get_db_block]
  set flops {}
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    dict lappend flops [scan_clock_of $inst] $inst
  }
  if {$spares > 0} {
    puts "scan: $spares spare flops left off the chains"
  }
  foreach clock [dict keys $flops] {
    if {$clock ni $scan_chain_clocks} {
      error "flops on $clock have no scan chain"
    }
  }

  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    dict lappend chains_of [lindex $scan_chain_clocks $chain] $chain
  }
  dict for {clock chains} $chains_of {
    if {![dict exists $flops $clock]} {
      error "no flop on $clock for chains $chains"
    }
    set members [lmap inst [dict get $flops $clock] {
      lassign [$inst getLocation] x y
      list $y $x $inst
    }]
    set members [lsort -real -index 0 $members]
    set total [llength $members]
    set count [llength $chains]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set band [lsort -real -index 1 [lrange $members $first $last]]
      stitch_chain [lindex $chains $part] [lmap member $band { lindex $member 2 }]
    }
  }
}

proc stitch_chain {chain insts} {
  set block [ord::get_db_block]
  set previous [scan_ports_net scan_in\[$chain\]]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low: drop that driver.
  set bterm [$block findBTerm scan_out\[$chain\]]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_dangling_ties $old
  }
  $bterm connect $previous
  puts "scan: chain $chain, [llength $insts] flops"
}

proc remove_dangling_ties {net} {
  if {[llength [$net getBTerms]] > 0} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} return
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Scan enable tree
# Loads are split by location into groups of at most 24, each driven by a
# buffer at its centre, level by level until the port drives 24 or fewer.
proc buffer_scan_enable {} {
  global scan_enable_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
  set root [scan_ports_net scan_en]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set level 0
  while {[llength $loads] > $scan_enable_fanout} {
    set next {}
    set index 0
    foreach group [split_by_location $loads $scan_enable_fanout] {
      # Buffer and net names differ, since a Verilog netlist can't give an
      # instance and a wire one name.
      set name scan_enable_${level}_$index
      set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
      set net [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      set input [$buffer findITerm A]
      $input connect $root
      lappend next [list $x $y $input]
      incr index
    }
    puts "scan: scan_en level $level, [llength $next] buffers"
    set loads $next
    incr level
  }
}

proc split_by_location {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]
}
