# Worst setup and hold slack of each port and clock, for handoff_timing.py

# Records, tab-separated:
#   slack PORT DIRECTION CHECK CLOCK SLACK_PS SPREAD_PS ENDPOINTS
# and last "end COUNT".

proc sorted_ports {} {
  set named {}
  foreach port [get_ports *] {
    lappend named [list [get_full_name $port] $port]
  }
  return [lmap item [lsort -index 0 $named] { lindex $item 1 }]
}

proc write_port_slacks {channel} {
  set count 0

  # Outputs
  # Slack by launching clock. These go first, because the filtered
  # searches of the inputs below leave required times to be found again.
  foreach port [sorted_ports] {
    if {[get_property $port direction] ne "output"} continue
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach {delay check} {max setup min hold} {
        set ends [find_timing_paths -from $clock -to $port -path_delay $delay \
          -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
          puts $channel [format "slack\t%s\toutput\t%s\t%s\t%.3f\t0.000\t1" $name $check \
            [get_name $clock] [sta::time_sta_ui [$end slack]]]
          incr count
        }
      }
    }
  }

  # Inputs
  # Slack and the spread of required times over the port's endpoints, by
  # capturing clock. Each data edge at the endpoints is asked for on its
  # own, because the worst path to an endpoint shows only one of them.
  foreach port [sorted_ports] {
    if {[get_property $port direction] ne "input"} continue
    set name [get_full_name $port]
    set endpoints [get_fanout -from $port -endpoints_only -flat]
    if {[llength $endpoints] == 0} continue
    # The fanout stops at a model's input pin, which is an endpoint of its
    # setup arcs, so the outputs that its combinational arcs reach are
    # asked for too.
    set endpoints [concat $endpoints [all_outputs]]
    foreach {delay check} {max setup min hold} {
      set least [dict create]
      set low [dict create]
      set high [dict create]
      set reached [dict create]
      foreach edge {-rise_to -fall_to} {
        set ends [find_timing_paths -from $port $edge $endpoints -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          set clock [$end target_clk]
          if {$clock eq "NULL"} continue
          set clock [get_name $clock]
          set slack [sta::time_sta_ui [$end slack]]
          set required [sta::time_sta_ui [$end data_required_time]]
          if {![dict exists $least $clock]} {
            dict set least $clock $slack
            dict set low $clock $required
            dict set high $clock $required
          }
          dict set least $clock [expr {min([dict get $least $clock], $slack)}]
          dict set low $clock [expr {min([dict get $low $clock], $required)}]
          dict set high $clock [expr {max([dict get $high $clock], $required)}]
          dict set reached $clock [get_full_name [$end pin]] 1
        }
      }
      foreach clock [lsort [dict keys $least]] {
        puts $channel [format "slack\t%s\tinput\t%s\t%s\t%.3f\t%.3f\t%d" $name $check $clock \
          [dict get $least $clock] [expr {[dict get $high $clock] - [dict get $low $clock]}] \
          [dict size [dict get $reached $clock]]]
        incr count
      }
    }
  }
  puts $channel "end\t$count"
}
