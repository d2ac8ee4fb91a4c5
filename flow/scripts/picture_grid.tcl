# ============================================================================
# picture_grid.tcl -- supply grid picture, straps and macro outlines
# ============================================================================

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Layer, colour
set layers {
  M5 #1e90ff
  M6 #32cd32
  M7 #00ced1
  M8 #ff8c00
  M9 #ff1493
}

# ----------------------------------------------------------------------------
# Strap width and pitch by layer
# ----------------------------------------------------------------------------
# The most common width and centre step of the VDD straps, so the core
# grid's and not the SRAM grid's. Shapes under 10 um are via landings.
set vdd [$block findNet VDD]
if {$vdd eq "NULL"} {
  error "picture_grid: no VDD net in $::env(PICTURE_DB)"
}
foreach {layer colour} $layers {
  set widths  [dict create]
  set centres {}
  foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {max([$box getDX], [$box getDY]) < 10 * $dbu} continue
      if {[$box getDX] < [$box getDY]} {
        dict incr widths [$box getDX]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        dict incr widths [$box getDY]
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[dict size $widths] == 0} {
    error "picture_grid: no VDD strap on $layer in $::env(PICTURE_DB)"
  }
  set steps [dict create]
  set centres [lsort -integer -unique $centres]
  foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
    dict incr steps [expr {$high - $low}]
  }
  set width($layer) [lindex [lsort -integer -stride 2 -index 1 -decreasing $widths] 0]
  set pitch($layer) [lindex [lsort -integer -stride 2 -index 1 -decreasing $steps] 0]
  puts [format "%-3s strap %6.3f um  pitch %6.2f um" $layer \
    [expr {double($width($layer)) / $dbu}] [expr {double($pitch($layer)) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
set die    [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# The legend takes a column right of the die, 250 pixels wide
set margin     2.0
set resolution [expr {($die_y1 + 2 * $margin) / $::env(PICTURE_HEIGHT)}]
set legend_x   [expr {$die_x1 + 4 * $margin}]
set line       [expr {20 * $resolution}]
set area       [list -$margin -$margin [expr {$legend_x + 250 * $resolution}] [expr {$die_y1 + $margin}]]

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" [dict exists $layers [$layer getName]]]
  }
}
foreach control {"Nets/*" "Instances/*" "Shape Types/Pins" "Shape Types/Pin Names" "Misc/Instances/*"
                 "Blockages/*"} {
  lappend options -display_option [list $control false]
}
foreach control {"Nets/Power" "Nets/Ground" "Instances/Macro"} {
  lappend options -display_option [list $control true]
}

gui::show {
  foreach {layer colour} $layers {
    gui::set_display_controls "Layers/$layer" color $colour
  }

  set y [expr {$die_y1 - $line / 2}]
  add_label -position [list $legend_x $y] -anchor "left center" -size 11 -color white \
    "[$block getName] [file rootname [file tail $::env(PICTURE_DB)]]"
  set y [expr {$y - $line}]
  add_label -position [list $legend_x $y] -anchor "left center" -size 11 -color gray \
    "VDD and VSS straps"
  set y [expr {$y - $line / 2}]
  foreach layer {M9 M8 M7 M6 M5} {
    set colour [dict get $layers $layer]
    set y [expr {$y - $line}]
    add_label -position [list $legend_x $y] -anchor "left center" -size 11 -color $colour "\u25a0"
    add_label -position [list [expr {$legend_x + 18 * $resolution}] $y] -anchor "left center" \
      -size 11 -color white [format "%s  %.3f um, pitch %.2f um" $layer \
        [expr {double($width($layer)) / $dbu}] [expr {double($pitch($layer)) / $dbu}]]
  }
  set y [expr {$y - $line}]
  add_label -position [list $legend_x $y] -anchor "left center" -size 11 -color yellow "\u25a1"
  add_label -position [list [expr {$legend_x + 18 * $resolution}] $y] -anchor "left center" \
    -size 11 -color white "SRAM macro"

  # Macros in highlight group 1 (yellow), bank names one word a line
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    gui::highlight_inst [$inst getName] 1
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
