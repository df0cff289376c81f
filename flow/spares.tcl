# Spare cells for metal-only changes

# Interval list less one interval
proc spans_without {spans x0 x1} {
  set kept {}
  foreach span $spans {
    lassign $span a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend kept $span
      continue
    }
    if {$x0 > $a} {
      lappend kept [list $a $x0]
    }
    if {$x1 < $b} {
      lappend kept [list $x1 $b]
    }
  }
  return $kept
}

# Channel between the two buffer macros of each pair, inside their halos:
# x0 x1 y0 y1 (dbu) and the pair's name
proc pair_channels {} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $macro_halo]
  set pairs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {![regexp {^(.*)\.u_(high|low)\.u_macro$} [$inst getName] -> pair]} {
      error "buffer macro [$inst getName] belongs to no pair"
    }
    dict lappend pairs $pair $inst
  }
  set channels {}
  foreach pair [lsort -dictionary [dict keys $pairs]] {
    set boxes [lsort -integer -index 0 [lmap inst [dict get $pairs $pair] {
      set box [$inst getBBox]
      list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
    }]]
    if {[llength $boxes] != 2} {
      error "pair $pair has [llength $boxes] macros"
    }
    lassign $boxes west east
    lappend channels [list [expr {[lindex $west 1] + $halo}] [expr {[lindex $east 0] - $halo}] \
      [lindex $west 2] [lindex $west 3] $pair]
  }
  return $channels
}

# Anchor of a group (dbu)
proc spare_anchor {kind anchor} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  switch $kind {
    square {
      lassign $anchor x y
      return [list [expr {[$core xMin] + [ord::microns_to_dbu $x]}] [expr {[$core yMin] + [ord::microns_to_dbu $y]}]]
    }
    unit {
      # Register cluster: the mean place of the unit's flip-flops
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || ![string match $anchor [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count == 0} {
        error "no register matches $anchor"
      }
      return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
    channel {
      lassign $anchor name height
      foreach channel [pair_channels] {
        lassign $channel x0 x1 y0 y1 pair
        if {[string map {\\ {}} $pair] eq [string map {\\ {}} $name]} {
          return [list [expr {($x0 + $x1) / 2}] [expr {round($y0 + $height * ($y1 - $y0))}]]
        }
      }
      error "no pair channel $anchor"
    }
  }
  error "unknown anchor kind $kind"
}

# Rows and what already stands in them
# Taps and spares are fixed; the other cells are only globally placed and
# are legalized around the spares later. Rows are kept by their bottom
# edge, since a macro cuts one row line into several rows.
proc spare_rows {} {
  global spare_row spare_taken spare_rows_at spare_row_height
  array unset spare_row
  array unset spare_taken
  array unset spare_rows_at
  set block [ord::get_db_block]
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spare_row($index) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] \
      [[$row getSite] getWidth]]
    set spare_taken($index) {}
    lappend spare_rows_at([$box yMin]) $index
    set spare_row_height [expr {[$box yMax] - [$box yMin]}]
    incr index
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    spare_rows_take [$inst getBBox]
  }
}

proc spare_rows_take {box} {
  global spare_row spare_taken spare_rows_at spare_row_height
  foreach y0 [array names spare_rows_at] {
    if {$y0 >= [$box yMax] || $y0 + $spare_row_height <= [$box yMin]} continue
    foreach index $spare_rows_at($y0) {
      lassign $spare_row($index) x0 x1
      if {[$box xMin] < $x1 && [$box xMax] > $x0} {
        lappend spare_taken($index) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Nearest free sites to a point, over the rows within 8 um of it
proc spare_site {width x y} {
  global spare_row spare_taken spare_rows_at
  set best ""
  set best_cost 0
  foreach y0 [array names spare_rows_at] {
    if {abs($y0 - $y) > 8000} continue
    foreach index $spare_rows_at($y0) {
      lassign $spare_row($index) x0 x1 y0 y1 orient site
      set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
      if {$best ne "" && $dy >= $best_cost} continue
      set free [list [list $x0 $x1]]
      foreach span $spare_taken($index) {
        set free [spans_without $free {*}$span]
      }
      foreach span $free {
        lassign $span a b
        if {$b - $a < $width} continue
        set left [expr {$x - $width / 2}]
        set left [expr {$x0 + round(double($left - $x0) / $site) * $site}]
        set low [expr {$x0 + int(ceil(double($a - $x0) / $site)) * $site}]
        set high [expr {$x0 + int(floor(double($b - $width - $x0) / $site)) * $site}]
        if {$high < $low} continue
        set left [expr {min(max($left, $low), $high)}]
        set cost [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $left $y0 $orient]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# Placement of the group list
# Every spare input but a flip-flop's clock is tied to its group's tie-low
# cell, and outputs are left open. The flip-flops' clocks join clk ahead of
# the tree, since a clock tied low leaves an unclocked register. Each cell
# is set FIRM as soon as it stands on its sites: dont_touch keeps the
# resizer off a cell, but not the legalizer.
proc place_spare_groups {} {
  global spare_groups spare_cells spare_lvt_kinds spare_compositions placement_regions
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set clock [[$block findBTerm clk] getNet]
  spare_rows
  set counts {}
  set region_members 0
  set group_index 0
  foreach group $spare_groups {
    lassign $group name composition kind anchor
    lassign [spare_anchor $kind $anchor] x y
    set low_net [odb::dbNet_create $block spare_${name}_low]
    $low_net setSigType SIGNAL
    set cells {}
    foreach cell_kind [dict get $spare_compositions $composition] {
      set master_name [dict get $spare_cells $cell_kind]
      if {$cell_kind in $spare_lvt_kinds && $group_index % 2 == 1} {
        set master_name [regsub {_R$} $master_name _L]
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master spare_${name}_$cell_kind]
      lappend cells [list $cell_kind $inst]
      dict incr counts $cell_kind
    }

    # Larger cells take the sites nearest the anchor
    set order [lsort -integer -decreasing -index 0 [lmap cell $cells {
      list [[[lindex $cell 1] getMaster] getWidth] {*}$cell
    }]]
    foreach entry $order {
      lassign $entry width cell_kind inst
      set site [spare_site $width $x $y]
      if {$site eq ""} {
        error "no free sites for [$inst getName]"
      }
      lassign $site left bottom orient
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      spare_rows_take [$inst getBBox]
    }

    # Ties and clocks
    foreach cell $cells {
      lassign $cell cell_kind inst
      set master [$inst getMaster]
      if {$cell_kind eq "tielo"} {
        [$inst findITerm L] connect $low_net
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$master isSequential] && [$mterm getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $low_net
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    $low_net setDoNotTouch 1

    # The read table's region takes the group cells that stand in it
    foreach region $placement_regions {
      lassign $region region_name patterns box
      lassign $box x0 y0 x1 y1
      set x0 [expr {[$core xMin] + [ord::microns_to_dbu $x0]}]
      set x1 [expr {[$core xMin] + [ord::microns_to_dbu $x1]}]
      set y0 [expr {[$core yMin] + [ord::microns_to_dbu $y0]}]
      set y1 [expr {[$core yMin] + [ord::microns_to_dbu $y1]}]
      set db_group [$block findGroup $region_name]
      foreach cell $cells {
        set bbox [[lindex $cell 1] getBBox]
        if {[$bbox xMin] >= $x0 && [$bbox xMax] <= $x1 && [$bbox yMin] >= $y0 && [$bbox yMax] <= $y1} {
          $db_group addInst [lindex $cell 1]
          incr region_members
        }
      }
    }
    incr group_index
  }
  set total 0
  dict for {cell_kind count} $counts {
    incr total $count
  }
  puts "spares: $group_index groups, $total cells, $region_members in placement regions"
  dict for {cell_kind count} $counts {
    puts "spares: $count $cell_kind"
  }
}
