# tld hand-off views: one Liberty model a corner, LEF abstract, netlist
# and the constraints of each mode
#
# VIEW names what one session writes: a corner (SS, FF, TT) for its
# timing model, or a mode (func, shift) for its constraints. A session
# times one corner only, since with several loaded the fast model takes
# the slow corner's clock-to-output.

set view $::env(VIEW)
if {$view in {SS FF TT}} {
  set timing_corners [list $view]
} elseif {$view in {func shift}} {
  set timing_corners {TT}
} else {
  error "VIEW is $view, not a corner (SS, FF, TT) or a mode (func, shift)"
}
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(FLOW_THREADS)

set handoff_dir [file normalize [file join $build_dir .. handoff]]
set work_dir [file join $build_dir views]
file mkdir $handoff_dir $work_dir

read_db [file join $build_dir final tld_final.odb]
source $rc_script
extract_parasitics -ext_model_file [platform_file . rcx_patterns.rules]
set spef [file join $work_dir tld_$view.spef]
write_spef $spef
read_spef -corner [lindex $timing_corners 0] $spef
set ::clock_tree_built 1

# Constraints of a mode
if {$view in {func shift}} {
  if {$view eq "func"} {
    read_sdc $func_sdc
  } else {
    read_sdc [file join $project_dir constraints tld_shift.sdc]
  }
  write_sdc [file join $handoff_dir tld_$view.sdc]
  exit
}

# Timing model
# The model is made from the functional constraints without their
# set_driving_cell lines: the port's driver would otherwise be counted
# into every arc, and the top has drivers of its own.
set source_file [open $func_sdc]
set constraints [read $source_file]
close $source_file
set model_sdc [file join $work_dir tld_func_model.sdc]
set model_file [open $model_sdc w]
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $model_file $line
  }
}
close $model_file
read_sdc $model_sdc
write_timing_model -library_name tld_$view -cell_name tld [file join $handoff_dir tld_$view.lib]

# Abstract and netlist, once
if {$view eq "TT"} {
  write_abstract_lef -bloat_occupied_layers [file join $handoff_dir tld.lef]
  write_verilog -remove_cells [concat $tap_master $fill_masters] [file join $handoff_dir tld.v]
}
