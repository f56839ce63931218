# Top power grid

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join $flow_root flow fce settings.tcl]

open_stage [file join $results 1_floorplan.odb]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing \
  -pitch $topmetal1_pitch -offset $topmetal1_offset
# TopMetal2 straps run out to the west and east edges, where the chip's ring joins them
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -spacing $topmetal2_spacing \
  -pitch $topmetal2_pitch -offset $topmetal2_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Drain macros: Metal5 across their upright Metal4 supply pins
define_pdn_grid -name drain -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid drain -layer Metal5 -width $macro_metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_connect -grid drain -layers {Metal4 Metal5}
add_pdn_connect -grid drain -layers {Metal5 TopMetal1}

# Partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partition -macro -cells fce_cluster -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $reports grid_$net.rpt]
}

write_db [file join $results 2_grid.odb]
