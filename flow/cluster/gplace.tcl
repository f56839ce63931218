# Partition global placement

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_root flow common scan.tcl]
source [file join $flow_root flow cluster settings.tcl]

open_stage [file join $results 2_grid.odb]

global_placement -density $place_density -skip_io

# Registers start from their places in release 3.0, from the table written from its routed
# partition, so that each band keeps the logic it held there. Placed from scratch, the repaired
# store control drew hot entries under M0 and queue entries above it, and the nets between
# them overfilled the tracks over M0.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set register_file [open [file join $flow_root flow cluster registers.tsv]]
set moved 0
set missing 0
foreach line [split [string trim [read $register_file]] \n] {
  if {[string match #* $line] || [string match register\t* $line]} continue
  lassign [split $line \t] name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr moved
}
close $register_file
stage_log "registers: $moved started from release 3.0, $missing of its table not in this netlist"

# Spares take free sites before the chains are stitched, so that their flops
# join the chains and the second pass places the logic around them.
spares_create $spare_plan $spare_grid $spare_spacing $spare_halo [spare_clock_points] \
  $spare_clock_keepout $spare_table

# Chains follow the first placement; the second pass then sees their wires.
set chains [scan_stitch [list [list clk 0 $scan_chains]] $scan_max_length $scan_strip]
set chain_file [open [file join $reports scan_chains.txt] w]
foreach chain $chains {
  puts $chain_file $chain
  stage_log "scan chain $chain"
}
close $chain_file

global_placement -timing_driven -density $place_density -skip_initial_place -random_seed $place_seed

spares_check $spare_table 3_gplace
write_db [file join $results 3_gplace.odb]
