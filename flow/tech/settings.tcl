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
set routing_layers {
    fce_cluster {signal {Metal1 TopMetal1} power {Metal1 TopMetal1}}
    fce         {signal {Metal1 TopMetal1} power {Metal1 TopMetal2}}
}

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

# Layer capacitance
# Share of the neighbouring tracks that carry a wire (occupancy), and share of the adjacent layers
# that are covered (cover), fitted to the first extraction of a routed partition. Metal2 and Metal3
# carry more than even full neighbours give, mostly short pin-access segments whose via pads and
# line ends add capacitance, so a factor makes up the rest there.
set track_occupancy {
    Metal1    0.50
    Metal2    1.00
    Metal3    1.00
    Metal4    0.89
    Metal5    0.50
    TopMetal1 0.06
    TopMetal2 0.20
}
set track_cover {
    Metal1    0.40
    Metal2    1.00
    Metal3    1.00
    Metal4    0.80
    Metal5    0.80
    TopMetal1 0.50
    TopMetal2 0.20
}
set capacitance_factor {
    Metal2 1.47
    Metal3 1.03
}

# Wire estimate before global routing
# Signal wire is weighted by the share of length that each layer carried in the same extraction,
# and every um of it holds 0.10 vias, whose resistance is three quarters of a net's.
set estimate_layers {
    signal {Metal2 0.05 Metal3 0.13 Metal4 0.40 Metal5 0.40 TopMetal1 0.02}
    clock  {Metal3 1 Metal4 1 Metal5 1}
}
set via_density 0.10

# Setup margin at each pre-route stage, ns
# Placement times ideal clocks, so its margin holds the planned 0.4 ns of partition skew as well.
set margins {
    place 0.50
    cts   0.30
    grt   0.10
}
