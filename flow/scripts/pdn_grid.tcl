# ============================================================================
# pdn_grid.tcl -- power grid definition, rails to the M9 pins
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, whose M8 and M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_WIDTH) -spacing $::env(M5_SPACING) \
  -pitch $::env(M5_PITCH) -offset $::env(M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(M6_WIDTH) -spacing $::env(M6_SPACING) \
  -pitch $::env(M6_PITCH) -offset $::env(M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width $::env(M7_WIDTH) -spacing $::env(M7_SPACING) \
  -pitch $::env(M7_PITCH) -offset $::env(M7_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(M8_WIDTH) -spacing $::env(M8_SPACING) \
  -pitch $::env(M8_PITCH) -offset $::env(M8_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(M9_WIDTH) -spacing $::env(M9_SPACING) \
  -pitch $::env(M9_PITCH) -offset $::env(M9_OFFSET)

# Each layer joins the next. The default cut arrays from M6 up break the
# deck's cut spacing, hence the pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(M6_M7_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $::env(M7_M8_CUT_PITCH)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(M8_M9_CUT_PITCH)

# SRAM grid, denser than the core's since an SRAM draws several times the
# current of the same area of logic

set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width $::env(M5_WIDTH) -spacing $::env(M5_SPACING) \
  -pitch $::env(SRAM_M5_PITCH) -offset $::env(SRAM_M5_OFFSET)
add_pdn_stripe -grid sram -layer M6 -width $::env(SRAM_M6_WIDTH) -spacing $::env(SRAM_M6_SPACING) \
  -pitch $::env(SRAM_M6_PITCH) -offset $::env(SRAM_M6_OFFSET)
add_pdn_stripe -grid sram -layer M7 -width $::env(SRAM_M7_WIDTH) -spacing $::env(SRAM_M7_SPACING) \
  -pitch $::env(SRAM_M7_PITCH) -offset $::env(SRAM_M7_OFFSET)
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $::env(M6_M7_CUT_PITCH)
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch $::env(M7_M8_CUT_PITCH)

pdngen
