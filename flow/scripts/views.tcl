# ============================================================================
# views.tcl -- corners, parasitics and headers of the hand-off views
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set views_dir $::env(VIEWS_DIR)

# Kit views of the named corners only, with the SRAMs' one view in each
proc read_corners {corners} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message ORD 2056

  define_corners {*}$corners
  foreach corner $corners {
    set kit [string toupper $corner]
    foreach lib [concat $::env(${kit}_LIBS) $::env(${kit}_DRIVER_LIB) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

# The one extraction serves every corner, as the kit has one rule set
proc read_view_parasitics {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_DIR)/$::env(DESIGN)_$corner.spef
  }
}

# A view is written beside its target, then given its header lines
proc finish_view {temp path header} {
  set source [open $temp r]
  set body [read $source]
  close $source
  set target [open $path.tmp w]
  puts -nonewline $target [join $header \n]\n$body
  close $target
  file rename -force $path.tmp $path
  file delete $temp
}

proc parasitics_origin {} {
  switch -- $::env(VIEWS_PARASITICS) {
    extract   { return "extracted parasitics" }
    placement { return "placement-estimate parasitics (development only)" }
  }
  utl::error FLW 61 "VIEWS_PARASITICS is extract or placement, not $::env(VIEWS_PARASITICS)"
}
