# Partition floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_root flow common scan.tcl]
source [file join $flow_root flow cluster settings.tcl]

read_lefs
read_views
read_verilog $::env(NETLIST)
link_design fce_cluster
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell area as placed, with every flop already counted as its scan twin.
# Timing-driven placement takes out the synthesized buffers and buffers anew,
# so they are left out here as repair buffers are.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[string match sg13g2_buf_* [$master getName]]} continue
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $macros] != 4} {
  error "expected four store macros, found [llength $macros]"
}

# Hold at the slow corner wants about two delay cells on every driven macro input.
set macro_inputs 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set driven 0
    foreach driver [$net getITerms] {
      set cell [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && ![string match *tie* [$cell getName]]} {
        set driven 1
      }
    }
    incr macro_inputs $driven
  }
}
set delay_master [$db findMaster $hold_delay_cell]
set delay_area [expr {2 * $macro_inputs * [$delay_master getWidth] * [$delay_master getHeight] / double($dbu * $dbu)}]

# Macro slots and bands
set site_width 0.48
set row_height 3.78
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set slot_rows [expr {ceil(($halo_pin + $macro_height + $halo_side) / $row_height)}]
set slot_height [expr {$slot_rows * $row_height}]
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * $core_x) / $site_width) * $site_width}]
set column_width [expr {$core_width - $macro_width - 2 * $halo_side}]
set core_height [expr {$band_s + $band_a + $band_b + 4 * $slot_height}]
if {abs($core_y + $core_height + $core_margin - $die_height) > 0.01} {
  error [format "bands and macro slots fill %.2f um, not the die height of %.2f um" \
    [expr {$core_y + $core_height + $core_margin}] $die_height]
}
set free_area [expr {$core_width * ($band_s + $band_a + $band_b) + 4 * $column_width * $slot_height}]

stage_log [format "cells %.0f um2, %d macro inputs, delay cells %.0f um2" $cell_area $macro_inputs $delay_area]
stage_log [format "bands S %.2f A %.2f B %.2f, macro slot %.2f um" $band_s $band_a $band_b $slot_height]
stage_log [format "die %.2f x %.2f um, free %.0f um2, start utilization %.1f%%" \
  $die_width $die_height $free_area [expr {100 * ($cell_area + $delay_area) / $free_area}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
tech_tracks
tech_routing_layers

# Macro stack from the south, each pin edge facing its band.
# The macro's pins lie on its south edge in R0, so MX turns them north.
set macro_x [expr {$core_x + round(($core_width - $macro_width) / 2 / $site_width) * $site_width}]
set y [expr {$core_y + $band_s}]
set stack [list \
  u_way0_lo MX [expr {$y + $halo_side}] \
  u_way0_hi R0 [expr {$y + $slot_height + $band_a + $halo_pin}] \
  u_way1_lo MX [expr {$y + 2 * $slot_height + $band_a + $halo_side}] \
  u_way1_hi R0 [expr {$y + 3 * $slot_height + $band_a + $band_b + $halo_pin}]]
foreach {path orient macro_y} $stack {
  set found {}
  foreach inst $macros {
    if {[string match "*${path}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "no single macro under $path"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  stage_log [format "macro %s %s %s at %.2f %.2f" $path [$inst getName] $orient $macro_x $macro_y]
}

# Halos kept free of cells, deeper on the pin edge
foreach inst $macros {
  set box [$inst getBBox]
  set pins_north [expr {[$inst getOrient] eq "MX"}]
  set below [expr {round(($pins_north ? $halo_side : $halo_pin) * $dbu)}]
  set above [expr {round(($pins_north ? $halo_pin : $halo_side) * $dbu)}]
  set side [expr {round($halo_side * $dbu)}]
  set_macro_halo -macro_name [$inst getName] -halo [list $halo_side $halo_side $halo_side $halo_side]
  set left [expr {[$box xMin] - $side}]
  set right [expr {[$box xMax] + $side}]
  foreach path $route_strips {
    if {[string match "*${path}*" [$inst getName]]} {
      set left [expr {round($core_x * $dbu)}]
      set right [expr {round(($core_x + $core_width) * $dbu)}]
    }
  }
  odb::dbBlockage_create $block $left [expr {[$box yMin] - $below}] $right [expr {[$box yMax] + $above}]
}
cut_rows -halo_width_x $halo_side -halo_width_y $halo_side

# Pins on the south edge where release 3.0 placed them, from the table written from its routed
# partition. The pin placer moved nearly every pin with a small change to the netlist, which
# moved the logic under the pins and the crowding over M0 with them.
set pin_file [open [file join $flow_root flow cluster pins.tsv]]
set placed 0
foreach line [split [string trim [read $pin_file]] \n] {
  if {[string match #* $line] || [string match pin\t* $line]} continue
  lassign [split $line \t] pin layer x0 y0 x1 y1
  place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  set bterm [$block findBTerm $pin]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set want [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $want} {
    error "pin $pin placed at [$box xMin] [$box yMin] [$box xMax] [$box yMax], released at $want"
  }
  incr placed
}
close $pin_file
if {$placed != [llength [get_ports *]]} {
  error "$placed pins in the released table, [llength [get_ports *]] ports"
}
stage_log "pins: $placed placed as in release 3.0"

scan_swap

write_db [file join $results 1_floorplan.odb]
