# Technology settings for Baseline-FCE in IHP SG13G2

# Kit sources
set kit_root      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_tech_lef  $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set kit_cell_lef  $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set kit_lib_slow  $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set kit_rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set kit_sram      RM_IHPSG13_2P_256x32_c2_bm_bist

# Liberty by corner, cells first and the SRAM last
# The SRAM has no -40 C view, so its fast corner is the kit's -55 C one.
set kit_corners {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
}

# Cells barred in every stage
set dont_use {
    sg13g2_lgcp_1   "clock gate without scan enable; every gate must be sg13g2_slgcp_1"
    sg13g2_sighold  "bus keeper; the design has no three-state nets"
    sg13g2_ebufn_*  "three-state buffers"
    sg13g2_einvn_*  "three-state inverters"
    sg13g2_dlh*     "latches; the design is latch-free outside its clock gates"
    sg13g2_dll*     "latches; lockup latches are placed by script, not by repair"
    sg13g2_dfrbp_2  "left out of the OpenROAD platform's cell list as well"
}

# Cells barred in synthesis only
set dont_use_synthesis {
    sg13g2_dlygate4sd* "delay cells are for hold repair after the clock tree"
    sg13g2_sdf*        "scan flops are swapped in after the floorplan"
    sg13g2_buf_16      "large drivers are left to repair"
    sg13g2_inv_16      "large drivers are left to repair"
}

# Routing layers by level
# Clock nets that reach no register or macro (the trunks) keep to the clock range.
set routing_layers {
    fce_cluster {signal {Metal1 TopMetal1} clock {Metal1 TopMetal1} power {Metal1 TopMetal1}}
    fce         {signal {Metal1 TopMetal1} clock {Metal4 TopMetal1} power {Metal1 TopMetal2}}
}

# A level named only on the generator's command line routes as the partition does, and leaves
# TopMetal2 to the level that places it.
set default_routing_layers {signal {Metal1 TopMetal1} clock {Metal1 TopMetal1} power {Metal1 TopMetal1}}

# Tracks on the cell grid
# The site is 0.48 by 3.78 um, so these pitches put a track over every pin column and nine in a row.
# TopMetal1 and TopMetal2 keep the pitch and offset of the LEF.
set track_pitch {
    Metal1 {0.48 0.42}
    Metal2 {0.48 0.42}
    Metal3 {0.48 0.42}
    Metal4 {0.48 0.42}
    Metal5 {0.48 0.42}
}

# Layer capacitance by level
# Share of the neighbouring tracks that carry a wire (occupancy), and share of the adjacent layers
# that are covered (cover), fitted to the extracted nets over 100 um of each routed level. The
# partition's occupancy is fitted to run route-23, whose pins and register start come from release
# 3.0 and which routes denser over the macros than the layouts before it. The top's is the mean of
# runs route-6b and route-7, for Metal3, Metal4 and Metal5 of route-14, whose spine routes more on
# them over the empty band above u_drain_lo, and for TopMetal1 of the first layout at 6.666 ns.
# Metal1 and TopMetal2 carry no such nets and keep estimates.
set track_occupancy {
    fce_cluster {Metal1 0.50 Metal2 0.11 Metal3 0.34 Metal4 0.51 Metal5 0.29 TopMetal1 0.42 TopMetal2 0.20}
    fce         {Metal1 0.50 Metal2 0.07 Metal3 0.30 Metal4 0.15 Metal5 0.28 TopMetal1 0.48 TopMetal2 0.20}
}
set track_cover {
    fce_cluster {Metal1 0.40 Metal2 1.00 Metal3 1.00 Metal4 0.80 Metal5 0.80 TopMetal1 0.50 TopMetal2 0.20}
    fce         {Metal1 0.40 Metal2 0.80 Metal3 1.00 Metal4 0.80 Metal5 0.80 TopMetal1 0.50 TopMetal2 0.20}
}

# Shares of a level not listed above, until a routed trial of its own is fitted
# The mean of the two levels above, rounded to two places.
set default_occupancy {Metal1 0.50 Metal2 0.09 Metal3 0.32 Metal4 0.33 Metal5 0.29 TopMetal1 0.45 TopMetal2 0.20}
set default_cover     {Metal1 0.40 Metal2 0.90 Metal3 1.00 Metal4 0.80 Metal5 0.80 TopMetal1 0.50 TopMetal2 0.20}

# Wire estimate before global routing, ohm/um and fF/um, the same for both levels
# These are the figures of the first layer table, kept when the layers were refitted. With the
# refitted layer mix (0.175 fF/um) placement changed, and global routing overflowed over the
# partition's middle macros (run route-6a).
set wire_estimate {
    signal {resistance 2.43142 capacitance 0.229003}
    clock  {resistance 2.44000 capacitance 0.237139}
}

# Setup margin at each pre-route stage, ns
# Placement times ideal clocks, so its margin holds the planned 0.4 ns of partition skew as well.
set margins {
    place 0.50
    cts   0.30
    grt   0.10
}
