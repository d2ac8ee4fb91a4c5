# ============================================================================
# read_corner.tcl -- kit views at one corner alone
# ============================================================================

proc read_corner {corner} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message ORD 2056

  # The SRAM macros have one typical view, read at every corner
  set views [string toupper $corner]
  define_corners $corner
  foreach lib [concat $::env(${views}_LIBS) $::env(${views}_DRIVER_LIB) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
