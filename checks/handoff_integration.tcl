# An empty top around the block, from the hand-off views alone, at one corner

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach name {CHECK_CORNER CHECK_KIT CHECK_LEF CHECK_LIB CHECK_TOP CHECK_SDC CHECK_PINS CHECK_THREADS} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(CHECK_CORNER)
set kit $::env(CHECK_KIT)
set_thread_count $::env(CHECK_THREADS)

# Views
# The top's own cells are kit buffers, so one cell LEF and one Liberty
# file of the kit serve beside the block's abstract and model.
read_lef [file join $kit lef asap7_tech_1x_201209.lef]
read_lef [file join $kit lef asap7sc7p5t_28_R_1x_220121a.lef]
read_lef $::env(CHECK_LEF)
read_liberty [file join $kit lib NLDM asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_TOP)
link_design tld_top

# Floorplan
# The die leaves 30 um round the block for the port buffers.
set block_master [[ord::get_db] findMaster tld]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block_width [expr {double([$block_master getWidth]) / $dbu}]
set block_height [expr {double([$block_master getHeight]) / $dbu}]
set margin 30.24
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] [expr {$die_height - 2.16}]]
source [file join $kit openRoad make_tracks.tcl]
place_macro -macro_name u_tld -location [list $margin $margin] -orientation R0
set block_inst [[ord::get_db_block] findInst u_tld]
# FIRM is the database's word for DEF's FIXED.
$block_inst setPlacementStatus FIRM
puts [format "top %.3f x %.3f um, tld %.3f x %.3f um at (%.3f, %.3f)" $die_width $die_height \
  $block_width $block_height {*}[lmap value [$block_inst getLocation] { expr {double($value) / $dbu} }]]

# Pins and port buffers
# The pins go where the buffers first land, and the buffers then follow
# the pins.
global_placement -density 0.6 -skip_io
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
detailed_placement
source [file join $kit setRC.tcl]
estimate_parasitics -placement

read_sdc $::env(CHECK_SDC)

# Every pin of the block that its model times is on a constrained path
set pins_file [open $::env(CHECK_PINS)]
set timed 0
set untimed {}
foreach line [split [string trim [read $pins_file]] \n] {
  lassign [split $line \t] name direction clocks
  set pin [get_pins -quiet "u_tld/$name"]
  if {$pin eq ""} {
    fail "$corner: pin $name of the model is not a pin of u_tld"
    continue
  }
  if {$clocks eq "-"} {
    lappend untimed $name
    continue
  }
  foreach delay {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
      fail "$corner: $direction pin $name of u_tld is on no constrained $delay path"
    }
  }
  incr timed
}
close $pins_file
if {$timed == 0} {
  fail "$corner: no pin of u_tld is timed"
}

# Constraints
set setup_report [file join [file dirname $::env(CHECK_SDC)] check_setup_$corner.txt]
check_setup -verbose > $setup_report
set report_file [open $setup_report]
set setup_text [string trim [read $report_file]]
close $report_file
foreach line [split $setup_text \n] {
  if {[string trim $line] ne ""} {
    fail "$corner: check_setup: [string trim $line]"
  }
}

# Timing to and from the block
# A search frees the path ends of the one before, so each is read out
# before the next.
set block_inputs [get_pins -of_objects [get_cells u_tld] -filter "direction == input"]
set block_outputs [get_pins -of_objects [get_cells u_tld] -filter "direction == output"]
foreach {delay check} {max setup min hold} {
  foreach {label option pins} [list into -to $block_inputs from -through $block_outputs] {
    set ends [find_timing_paths $option $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
      puts [format "%s: worst %s %s the block: %.1f ps at %s (%s)" $corner $check $label \
        [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] [get_name [$end target_clk]]]
    }
  }
}
puts [format "%s: worst setup slack at the top %.1f ps, worst hold slack %.1f ps" $corner \
  [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

if {$failures > 0} {
  exit 1
}
puts "$corner: $timed pins of tld timed from the top, check_setup clean;\
  [llength $untimed] pins without arcs in the model: [join $untimed { }]"
