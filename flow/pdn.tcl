# tld power grid: M1/M2 rails, a mesh up to M9, macros tied in at M4

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 carry the supply and are the block's pins, where the chip's
# grid lands. M5 and M6 straps stay sparse to leave tracks for signals.
# Each strap's width, spacing, pitch and offset come from the build's
# settings (core_straps, macro_straps).
# Most of the drop under the macros' load was M6 current running sideways
# to the M7 straps and M7 current running to the M8 straps, so M7 and M8
# have half the pitch of the M9 straps. Every other pair of M7 straps lies
# under an M9 pair, each net under its own (the same offset, and a spacing
# that matches M9's centre distance of 2.6 um). The offsets of M7, M8 and
# M9 come from the build's settings, set for its core so that each net has
# a strap near both edges (release 1.0: M9 2 um into the core, and eleven
# pairs reach both edges).
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} $core_straps {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the cut spacing rules (V6 wants 45 nm
# between cuts, pdngen leaves 34), so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The SRAM supply pins are M4 bars across the whole macro. Narrow M5
# straps over each macro take them up to the core mesh.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x34} -halo {0.54 0.54 0.54 0.54}
foreach {layer strap} $macro_straps {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# The platform gives M8 and M9 no resistance, which stops grid analysis
# (PSM-0021), so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS
