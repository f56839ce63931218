# Top floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_root flow common scan.tcl]
source [file join $flow_root flow common area.tcl]
source [file join $flow_root flow fce settings.tcl]

read_lefs
read_views
read_verilog $::env(NETLIST)
link_design fce
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The core stops at the partitions' outer edges, so that the 20 um margins
# hold no rows that the grid could not reach.
set site_width 0.48
set row_height 3.78
set partition_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fce_cluster"} {
    set partition_master [$inst getMaster]
  }
}
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set core_x [expr {floor($edge_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * $core_x) / $site_width) * $site_width}]
set partition_y [expr {$core_y + floor(($die_height - $edge_margin - $partition_height - $core_y) / $row_height) * $row_height}]
set core_height [expr {ceil(($partition_y + $partition_height - $core_y) / $row_height) * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
tech_tracks
tech_routing_layers

# Partitions in a row above the spine, P0 at the west, top edge on the margin
set partitions {}
set drains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fce_cluster"} {
    lappend partitions $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend drains $inst
  }
}
if {[llength $partitions] != 4 || [llength $drains] != 2} {
  error "expected four partitions and two drain macros"
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {$partition_y < $spine_height} {
  error [format "partitions of %.2f um leave no %.0f um spine" $partition_height $spine_height]
}
set x $edge_margin
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  stage_log [format "partition %s at %.2f %.2f" [$inst getName] $x $partition_y]
  set x [expr {$x + $partition_width + $channel}]
}
if {$x - $channel + $edge_margin > $die_width + 0.01} {
  error "partitions overrun the die"
}

# Drain macros at the south edge of the spine under P2 and P3, pins north
set drain_x {}
foreach index {2 3} {
  set box [[lindex $partitions $index] getBBox]
  lappend drain_x [expr {[$box xMin] / double($dbu)}]
}
foreach path {u_drain_lo u_drain_hi} px $drain_x {
  set found {}
  foreach inst $drains {
    if {[string match "*${path}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "no single drain macro under $path"
  }
  set inst [lindex $found 0]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set macro_x [expr {$px + round(($partition_width - $width) / 2 / $site_width) * $site_width}]
  set macro_y [expr {$core_y + $halo_side}]
  place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation MX -exact
  $inst setPlacementStatus FIRM
  stage_log [format "drain macro %s %s MX at %.2f %.2f" $path [$inst getName] $macro_x $macro_y]
}

# The partition row and its channels take no cells, so that the top's logic
# stays in the spine: a net between two channels would have to cross a
# partition, which blocks every signal layer. The row keeps a pin-edge halo
# below it, and the drain macros get halos of their own, deeper on the pin edge.
set core [$block getCoreArea]
set row_bottom [expr {round(($partition_y - $halo_pin) * $dbu)}]
odb::dbBlockage_create $block [$core xMin] $row_bottom [$core xMax] [$core yMax]
foreach inst $partitions {
  set_macro_halo -macro_name [$inst getName] -halo [list $halo_side $halo_pin $halo_side $halo_side]
}
foreach inst $drains {
  set box [$inst getBBox]
  set below [expr {round($halo_side * $dbu)}]
  set above [expr {round($halo_pin * $dbu)}]
  set side [expr {round($halo_side * $dbu)}]
  set_macro_halo -macro_name [$inst getName] -halo [list $halo_side $halo_side $halo_side $halo_side]
  odb::dbBlockage_create $block [expr {[$box xMin] - $side}] [expr {[$box yMin] - $below}] \
    [expr {[$box xMax] + $side}] [expr {[$box yMax] + $above}]
}
cut_rows -halo_width_x $halo_side -halo_width_y $halo_side

# Soft blockages over the spine above the named drain macros, up to the
# partition row. Global placement leaves these bands empty; the legalizer and
# the repairs may still use them.
foreach path $spine_soft_blockages {
  set found {}
  foreach inst $drains {
    if {[string match "*${path}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "no single drain macro under $path"
  }
  set box [[lindex $found 0] getBBox]
  set side [expr {round($halo_side * $dbu)}]
  set above [expr {round($halo_pin * $dbu)}]
  set band [odb::dbBlockage_create $block [expr {[$box xMin] - $side}] [expr {[$box yMax] + $above}] \
    [expr {[$box xMax] + $side}] $row_bottom]
  $band setSoft
  stage_log [format "soft blockage above %s: %.2f to %.2f um, %.2f to %.2f um" $path \
    [expr {([$box xMin] - $side) / double($dbu)}] [expr {([$box xMax] + $side) / double($dbu)}] \
    [expr {([$box yMax] + $above) / double($dbu)}] [expr {$row_bottom / double($dbu)}]]
}

# Pins: lanes, clock and reset west, reports and AHB east, test south,
# the side pins within the spine
set west [get_ports {clk rst_n fail_valid[*] fail_data[*]}]
set east [get_ports {rpt_valid rpt_data[*] rpt_ready h*}]
set south [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]
if {[llength [get_ports *]] != [llength $west] + [llength $east] + [llength $south]} {
  error "a top port has no edge"
}

# Every pin goes where release 1.0 placed it, from the table written from its
# routed top, so that the chip's wiring to the block stays as released. The
# pin placer would move most of them with any change to the netlist.
set pin_file [open [file join $flow_root flow fce pins.tsv]]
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
stage_log "pins: $placed placed as released"

scan_swap

# Start utilization of the spine: the netlist with scan flops, less the
# synthesized buffers that timing-driven placement rebuilds
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set free [free_core_area]
stage_log [format "top cells %.0f um2 with scan flops, spine %.0f um2 free, start utilization %.1f%%" \
  $cell_area $free [expr {100 * $cell_area / $free}]]

write_db [file join $results 1_floorplan.odb]
