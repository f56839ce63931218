# Top global placement

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_root flow common scan.tcl]
source [file join $flow_root flow fce settings.tcl]

open_stage [file join $results 2_grid.odb]

stage_log "synchronizer nets kept: [keep_sync_nets 1]"
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Spares take free sites before the chains are stitched, so that their flops
# join the chains and the second pass places the logic around them. The first
# pass is timing-driven as well, so that the registers that the regs, rdata and
# bridge groups stand by are near their last places when the groups are placed.
spares_create $spare_plan $spare_grid $spare_spacing $spare_halo [spare_clock_points] \
  $spare_clock_keepout $spare_table

# Chains follow the first placement; the second pass then sees their wires.
keep_sync_nets 0
set chains [scan_stitch $scan_chains $scan_max_length $scan_strip]
keep_sync_nets 1
set chain_file [open [file join $reports scan_chains.txt] w]
foreach chain $chains {
  puts $chain_file $chain
  stage_log "scan chain $chain"
}
close $chain_file

global_placement -timing_driven -density $place_density -skip_initial_place -random_seed $place_seed

spares_check $spare_table 3_gplace
write_db [file join $results 3_gplace.odb]
