# Run-time platform for tld: ASAP7 without the withdrawn fakeram_256x128

set project_dir [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir [file normalize $::env(FLOW_BUILD)]
} else {
  set build_dir [file join $project_dir build flow]
}
if {[info exists ::env(PLATFORM_DIR)]} {
  set kit_dir $::env(PLATFORM_DIR)
} else {
  set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
}
# Floorplan settings of this build: release 1.0's unless FLOW_SETTINGS
# names another file
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  set settings_file [file normalize $::env(FLOW_SETTINGS)]
} else {
  set settings_file [file join $project_dir flow settings release.tcl]
}
# Functional constraints of this build: release 1.0's unless FUNC_SDC
# names another file (the 938 MHz grade's)
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  set func_sdc [file normalize $::env(FUNC_SDC)]
} else {
  set func_sdc [file join $project_dir constraints tld_func.sdc]
}
set platform_dir [file join $build_dir platform]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib]
file mkdir $lef_dir $lib_dir

set withdrawn_macro fakeram_256x128
set macro_masters {fakeram_256x64 fakeram7_256x34}

# Run-time copy
# Only the views named here are copied, and never the withdrawn macro's,
# so that nothing later in the flow can pick it up.
proc platform_file {folder name} {
  global kit_dir platform_dir withdrawn_macro
  if {[string match ${withdrawn_macro}* $name]} {
    error "$name belongs to the withdrawn macro"
  }
  set copy [file join $platform_dir [lindex [file split $folder] 0] $name]
  if {![file exists $copy]} {
    # Some views are links to a later release: copy what they point to.
    set source [file join $kit_dir $folder $name]
    while {[file type $source] eq "link"} {
      set source [file join [file dirname $source] [file readlink $source]]
    }
    file copy $source $copy
  }
  return $copy
}

# LEF
set tech_lef [platform_file lef asap7_tech_1x_201209.lef]
set cell_lefs [lmap tag {L R SL} { platform_file lef asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set macro_lefs [lmap name $macro_masters { platform_file lef $name.lef }]

# Liberty by corner, LVT, RVT and SLVT together
proc corner_libs {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files [platform_file lib/NLDM asap7sc7p5t_${family}_${vt}_${corner}_nldm_${release}.lib.gz]
    }
    lappend files [platform_file lib/NLDM asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $files
}
set slow_libs [corner_libs SS]
set macro_libs [lmap name $macro_masters { platform_file lib/NLDM $name.lib }]

set rc_script [platform_file . setRC.tcl]

# Cells without logic
# Each threshold's cells need fill of their own implant beside them, so
# decaps and fillers come in all three flavours.
set tap_master TAPCELL_ASAP7_75t_R
set fill_masters {}
foreach flavour {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$flavour
  }
}

# Timing views
# The cell libraries come first, since the first one read sets the time
# unit (ps) and the macros' own is ns. A stage that times several corners
# lists the kit's corner tags (SS, FF, TT) in timing_corners before it
# sources this file. The macros have one typical view, read at each corner.
if {![info exists timing_corners]} {
  set timing_corners {}
}
if {[llength $timing_corners] == 0} {
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
} else {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}
