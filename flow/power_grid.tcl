source flow/load.tcl
read_db $layout_dir/3_pins.odb
source $layout_dir/outline.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M9 straps become the block's supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  lassign $strap width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

# BUMP MESH
# M8 and M9 carry nothing but the supplies, so they are a dense mesh with VDD
# and VSS alternating every half pitch. The pitch divides the bump pitch into
# seven, so every bump lands on three straps of its own rail, one of them
# under its centre. Offsets run from the core's corner to a strap's centre.
lassign $bump_mesh width pitch
set offset [expr {fmod($vdd_bump_offset - $core_margin, $pitch)}]
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}] -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# Macro supply pins run east to west on M4. Dense M5 straps cross them, since
# a FIFO macro draws as much as a few thousand cells from an area of 8 x 28 um.
define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains CORE \
  -halo $macro_grid_halo
lassign $macro_m5_strap width pitch offset
add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $layout_dir/4_power_grid.odb
