# ============================================================================
# picture.tcl -- floorplan picture, standard cells coloured by unit
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Instance, legend name, palette entry and colour, and the top-level nets
# whose registers belong to the unit. Synthesis names a register that drives
# a top-level net after the net, so these follow the top level's port map.
set units {
  {u_axil_slave      u_axil_slave           12 #ff00ff {core_reset axil_reset s_axil_* wr_req_toggle wr_addr
                                                        wr_data wr_strb_full rd_req_toggle rd_addr}}
  {u_register_file   u_register_file         2 #ffd700 {wr_ack_toggle wr_error rd_ack_toggle rd_data rd_error
                                                        commit_pending luma_coef luma_pivot luma_shift cb_coef
                                                        cb_pivot cb_shift cr_coef cr_pivot cr_shift dq_*
                                                        chroma_gain curve_select curve_wr_*}}
  {u_skew_fifo       u_skew_fifo            16 #ff1493 {s_el_tready head_valid head_data next_valid next_user
                                                        unused_next_*}}
  {u_stream_align    u_stream_align          5 #00fa9a {s_bl_tready pop commit_sample swap mismatch pair_*}}
  {u_luma_reshaper   u_luma_reshaper         3 #00ff00 {luma16}}
  {u_chroma_reshaper u_chroma_reshaper      13 #1e90ff {cb16 cr16}}
  {g_channel[0]      "g_channel[0] (Y)"      7 #00ffff {}}
  {g_channel[1]      "g_channel[1] (Cb)"    11 #da70d6 {}}
  {g_channel[2]      "g_channel[2] (Cr)"    14 #fa8072 {}}
  {u_tone_mapper     u_tone_mapper           1 #ff8c00 {tone_pixel}}
  {u_output_buffer   u_output_buffer         6 #dc143c {m_px_* credit_return}}
  {pass_through      "pass-through pt_*"    18 #fffacd {pt_*}}
  {top               "top-level pipeline"   21 #8b4513 {valid_line user_line last_line chroma_code code}}
  {other             "other (flow buffers)" 22 #483d8b {}}
}

# ----------------------------------------------------------------------------
# Cells named by their unit
# ----------------------------------------------------------------------------
# Only registers and macros keep a hierarchical name. Cells placed by the
# flow (buffers, tree, taps, fill) never have a synthesis name.
array set unit_of {}
array set sequential {}
set seeds {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set id [$inst getId]
  set name [string map {\\ {}} [$inst getName]]
  if {![info exists clocked($master)]} {
    set clocked($master) 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked($master) 1
      }
    }
  }
  if {$clocked($master)} {
    set sequential($id) 1
  }
  if {[$master isBlock]} {
    set unit_of($id) other
    regexp {^(u_[a-z_]+)\.} $name -> unit_of($id)
    lappend seeds $inst
    continue
  }
  if {[$master getType] ne "CORE"} continue
  lappend cells $inst

  if {[regexp {^(g_channel\[\d\])\.} $name -> unit] || [regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    set unit_of($id) $unit
    lappend seeds $inst
  } elseif {[regexp {^composed\[(\d+)\]} $name -> bit]} {
    # The three composed samples are one 48-bit net, channel 0 at the top
    set unit_of($id) "g_channel\[[expr {2 - $bit / 16}]\]"
    lappend seeds $inst
  } elseif {[regexp {^([a-z0-9_]+)[\[$]} $name -> stem]} {
    foreach entry $units {
      foreach pattern [lindex $entry 4] {
        if {[string match $pattern $stem] && ![info exists unit_of($id)]} {
          set unit_of($id) [lindex $entry 0]
          lappend seeds $inst
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Logic by its registers
# ----------------------------------------------------------------------------
# Logic between two units sits in the unit it feeds, so each gate takes the
# unit of the nearest register or macro downstream. Registers are not
# reached this way, only gates.
set queue $seeds
for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  set unit $unit_of([$inst getId])
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    set id [$source getId]
    if {[info exists unit_of($id)] || [info exists sequential($id)]} continue
    set unit_of($id) $unit
    lappend queue $source
  }
}

# The rest (registered outputs named after a unit's port, clock gates,
# drivers of block outputs) take the unit of the logic driving them
set queue {}
foreach inst [$block getInsts] {
  if {[info exists unit_of([$inst getId])]} {
    lappend queue $inst
  }
}
for {set head 0} {$head < [llength $queue]} {incr head} {
  set inst [lindex $queue $head]
  set unit $unit_of([$inst getId])
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach sink [$net getITerms] {
      set target [$sink getInst]
      set id [$target getId]
      if {[info exists unit_of($id)] || [[$target getMaster] isBlock]} continue
      set unit_of($id) $unit
      lappend queue $target
    }
  }
}

# Cells the flow added (repair and hold buffers, clock tree) count as other
foreach inst $cells {
  set id [$inst getId]
  set name [string map {\\ {}} [$inst getName]]
  if {![info exists unit_of($id)] || ![regexp {^_\d+_$|\.|[\[$]} $name]} {
    set unit_of($id) other
  }
}

# ----------------------------------------------------------------------------
# One module per unit
# ----------------------------------------------------------------------------
# Module view colours the modules in creation order from a fixed palette of
# 31 entries, the top module taking entry 0. Empty modules use up the
# entries that no unit has, so that each unit gets its colour.
set top [$block getTopModule]
set next_entry 1
foreach entry [lsort -integer -index 2 $units] {
  lassign $entry unit label palette
  for {} {$next_entry < $palette} {incr next_entry} {
    odb::dbModInst_create $top [odb::dbModule_create $block "palette_$next_entry"] "palette_$next_entry"
  }
  set module($unit) [odb::dbModule_create $block "unit_$next_entry"]
  odb::dbModInst_create $top $module($unit) "unit_$next_entry"
  incr next_entry
}

# Cell area by unit. Taps, fill and ties cannot join a module and are
# hidden, as the top module's colour would otherwise mark them.
set total_area 0.0
foreach inst [$block getInsts] {
  if {![info exists unit_of([$inst getId])]} continue
  set unit $unit_of([$inst getId])
  $module($unit) addInst $inst
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set total_area [expr {$total_area + $area}]
  dict incr count $unit
  if {![info exists unit_area($unit)]} {
    set unit_area($unit) 0.0
  }
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
}

puts [format "%-20s %8s %8s" unit cells area]
foreach entry $units {
  set unit [lindex $entry 0]
  if {![dict exists $count $unit]} {
    if {$unit ne "other"} {
      error "picture: no cell of $unit in $::env(PICTURE_DB)"
    }
    dict set count $unit 0
    set unit_area($unit) 0.0
  }
  set share($unit) [expr {100.0 * $unit_area($unit) / $total_area}]
  puts [format "%-20s %8d %7.1f%%" $unit [dict get $count $unit] $share($unit)]
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# The legend takes a column right of the die, 280 pixels wide
set margin     2.0
set resolution [expr {($die_y1 + 2 * $margin) / $::env(PICTURE_HEIGHT)}]
set legend_x   [expr {$die_x1 + 4 * $margin}]
set legend_x1  [expr {$legend_x + 280 * $resolution}]
set line       [expr {20 * $resolution}]
set area       [list -$margin -$margin [expr {$legend_x1 + $margin}] [expr {$die_y1 + $margin}]]

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
foreach control {"Nets/*" "Shape Types/Pins" "Shape Types/Pin Names" "Misc/Instances/Names"
                 "Misc/Instances/Pins" "Misc/Instances/Blockages" "Blockages/Placement"} {
  lappend options -display_option [list $control false]
}
lappend options -display_option {"Instances/Physical/*" false}
lappend options -display_option {"Misc/Module view" true}

gui::show {
  set y [expr {$die_y1 - $line / 2}]
  add_label -position [list $legend_x $y] -anchor "left center" -size 11 -color white \
    "[$block getName] [file rootname [file tail $::env(PICTURE_DB)]]"
  set y [expr {$y - $line}]
  add_label -position [list $legend_x $y] -anchor "left center" -size 11 -color gray \
    "share of standard-cell area"
  set y [expr {$y - $line / 2}]
  foreach entry $units {
    lassign $entry unit label palette colour
    set y [expr {$y - $line}]
    add_label -position [list $legend_x $y] -anchor "left center" -size 11 -color $colour "\u25a0"
    add_label -position [list [expr {$legend_x + 18 * $resolution}] $y] -anchor "left center" \
      -size 11 -color white $label
    add_label -position [list $legend_x1 $y] -anchor "right center" -size 11 -color white \
      [format "%.1f %%" $share($unit)]
  }
  set y [expr {$y - 1.5 * $line}]
  add_label -position [list $legend_x $y] -anchor "left center" -size 11 -color gray \
    "taps, fill and ties not drawn"

  # Bank names in the macros, one word a line (fifo, bank0)
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 6 * $resolution}]
    set bank [$inst getName]
    regexp {\.u_([a-z0-9_]+)\.u_sram$} $bank -> bank
    foreach word [split $bank _] {
      add_label -position [list $x $y] -anchor center -size 9 -color white $word
      set y [expr {$y - 12 * $resolution}]
    }
  }

  save_image {*}$options -area $area -resolution $resolution [file normalize $::env(PICTURE)]
} false
