# Top layout settings

# Floorplan
set site_name CoreSite
set die_width 3200.0
set die_height 1650.0
set core_margin 3.0
set spine_height 230.0
set edge_margin 20.0
set channel 40.0
set halo_pin 7.56
set halo_side 2.5

# Above u_drain_lo the macro leaves the spine's upper 105 um for every horizontal
# route between the west partitions, the arbiter, the drain and the east pins,
# and placement put the arbiter's queues there too: release 1.0 left about
# 1,900 gcells over capacity in global route beside it. Cells keep out of
# that band in global placement.
set spine_soft_blockages {u_drain_lo}

# The spine's start utilization (netlist cells with scan flops over the spine
# less the drain macros and halos) may not pass this.
set utilization_limit 0.60


# Power grid
# Core Metal5 and TopMetal1 straps follow the partition's rules; TopMetal2
# runs across the whole die, partitions included, for power alone.
set metal5_width 1.0
set metal5_pitch 37.8
set metal5_offset 1.39
set macro_metal5_width 2.2
set topmetal1_width 4.0
set topmetal1_spacing 2.0
# A TopMetal1 pair every 80 um lands in every 40 um channel, since the
# partitions repeat at 800 um; the offset counts from the core's west edge.
set topmetal1_pitch 80.0
set topmetal1_offset 50.32
set topmetal2_width 10.0
set topmetal2_spacing 5.0
set topmetal2_pitch 60.0
set topmetal2_offset 10.0

# Placement
set place_density 0.55
set place_seed 1

# Scan: scan_in[20:16] for clk, scan_in[21] for hclk
set scan_chains {{clk 16 5} {hclk 21 1}}
set scan_max_length 700
set scan_strip 30.0

# Clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
# The top's registers spread by 0.18 ns after routing with a limit of 0.3 ns
# and by 0.11 ns with 0.1 ns, which leaves the port registers room in their
# window of 4.9 to 5.1 ns.
set clock_max_skew 0.10

# The clk tree is planned in three parts: a root chain and trunk that every
# sink shares, branches of our own to the four partitions' clock pins, and a
# delay of our own in front of the tree that the builder makes over the top's
# own sinks. The partitions add 1.6 to 2.0 ns of their own behind their pins,
# and the top's delay stands in for it. Each cell is {cell x y}, x and y in um.

# Root chain at the clk pin, then buffers east along the spine to its middle.
# At 6.666 ns the partitions' latest sinks came 5.129 ns after the pin behind a
# chain that ended on a dlygate4sd1, so a buf_2 takes its place (about 0.17 ns
# less), and the top's trim puts its own registers back at their target.
set clock_root_chain {
  sg13g2_dlygate4sd3_1   30.0 190.0
  sg13g2_dlygate4sd3_1   40.0 190.0
  sg13g2_dlygate4sd2_1   50.0 190.0
  sg13g2_buf_2           60.0 190.0
  sg13g2_buf_8           70.0 190.0
  sg13g2_buf_8          420.0 190.0
  sg13g2_buf_8          810.0 190.0
  sg13g2_buf_8         1200.0 190.0
  sg13g2_buf_8         1590.0 190.0
}

# Top's own delay, at the spine's middle, where its tree starts. The builder's
# tree below it takes about 1.4 ns to the registers, and sign-off's slow-corner
# wires about 0.08 ns more than the flow's, which puts the top's registers at
# 4.92 to 5.06 ns. The tree's depth followed the cell that drives it, by up to
# 0.2 ns between a buffer and a delay cell there, so delay is added ahead of
# the last buffer.
set top_clock_delay {
  sg13g2_dlygate4sd3_1 1600.0 180.0
  sg13g2_dlygate4sd1_1 1610.0 180.0
  sg13g2_buf_8         1620.0 180.0
  sg13g2_buf_4         1630.0 180.0
}

# Cells 1 and 2 of the top's delay are sized after the tree is built, so that
# the top's registers arrive at top_clock_target on average in the flow. After
# routing they came 0 to 0.09 ns earlier than that estimate, so the routed
# trim below sets the final sizes.
set top_clock_trim {1 2}
set top_clock_trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                          sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set top_clock_target 4.955

# Cells 1 to 3 of the top's delay are sized once more on the routed, extracted
# wires, so that the earliest top register arrives at top_clock_earliest_routed.
# Sign-off read it 0.095 ns later (run route-33), at 4.956 ns, with the port
# registers from 4.99 ns and the latest register at 5.07 ns, inside the
# neighbours' 4.9 to 5.1 ns.
set top_clock_trim_routed {
  1 {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
     sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  2 {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
     sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  3 {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
}
set top_clock_earliest_routed 4.857

# Partition branches: one buffer for all four, a buffer each way from there,
# one at each half's middle, and one at each pin. Each entry is {cell x y pins},
# root first. The first is sized like the top's trim, so that the partitions'
# clock pins arrive at partition_clock_target on average in the flow. The
# partitions clock their macros about 0.15 ns ahead of their registers, and the
# target keeps their earliest macro within the 0.7 ns skew of the top's latest
# register.
set partition_clock_pins {u_cluster*/clk}
set partition_clock_branches {
  sg13g2_buf_4  1600.0 205.0 {u_cluster0/clk u_cluster1/clk u_cluster2/clk u_cluster3/clk}
  sg13g2_buf_16 1600.0 200.0 {u_cluster0/clk u_cluster1/clk}
  sg13g2_buf_16 1600.0 200.0 {u_cluster2/clk u_cluster3/clk}
  sg13g2_buf_8   800.0 200.0 {u_cluster0/clk u_cluster1/clk}
  sg13g2_buf_8  2400.0 200.0 {u_cluster2/clk u_cluster3/clk}
  sg13g2_buf_8   400.0 236.0 {u_cluster0/clk}
  sg13g2_buf_8  1200.0 236.0 {u_cluster1/clk}
  sg13g2_buf_8  2000.0 236.0 {u_cluster2/clk}
  sg13g2_buf_8  2800.0 236.0 {u_cluster3/clk}
}
set partition_clock_trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                                sg13g2_dlygate4sd1_1}
set partition_clock_target 2.94

# Spare cells: groups beside the logic that a fix is likeliest to touch, the
# bridge's with hclk flops, the rest on a grid along the spine, every group
# 30 um from the next and clear of the macros' halos and of the clock root.
# The regs groups stand by the register port's index and strobes, the rdata
# groups by its read data, not by the permutation registers, which sit at the
# lanes, and the bridge's groups by its held index, direction, write data, read
# data and request. The read data spreads over 300 um of the spine's east half,
# so the register port's groups are placed by each end.
set spare_plan {
  {regs    {u_regs.index_q* u_regs.access_q* u_regs.write_q*} 2 clk}
  {rdata   u_regs.host_rdata* 3 clk}
  {bridge  {u_bridge.index_q* u_bridge.write_q* u_bridge.wdata_q* u_bridge.rdata_q* u_bridge.request_q*} 4 hclk}
  {arbiter u_arbiter.* 3 clk}
  {drain   u_drain.*   4 clk}
  {grid    {}          8 clk}
}
set spare_grid {8 1}
set spare_spacing 30.0
set spare_halo 10.0
set spare_clock_ports {clk hclk}
set spare_clock_keepout 25.0
set spare_clock_cells {}
foreach {cell x y} [concat $clock_root_chain $top_clock_delay] {
  lappend spare_clock_cells $x $y
}
foreach {cell x y pins} $partition_clock_branches {
  lappend spare_clock_cells $x $y
}

# Port whose fan-out cone the tree stage rebuilds and keeps its buffer
set ready_input rpt_ready
# Delay cells tried, smallest first, for the rpt_ready cone's hold delay on the port's net
set ready_hold_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# The first cell whose worst hold at the tree stage reaches this margin is kept,
# and hold repair pads the ends still under hold_margin. Sign-off read the cone's
# hold 0.12 ns better than this stage (+0.23 ns with a dlygate4sd1, run route-30),
# and every larger cell costs rpt_ready's setup against the neighbours' clock.
set ready_hold_margin 0.05

# Hold repair at both corners
set hold_margin 0.15
set hold_margin_routed 0.10

# Extra hold delay on the fail lanes and the scan inputs of clk beyond their budget,
# in ns: none. At the fast corner the mean clock arrival over every register, the
# partitions' too, is within 0.002 ns of the top's own, so the flat design needs no
# more than the budget. rpt_ready keeps its own delay and its setup margin.
set flat_hold_inputs {fail_valid[*] fail_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}
set flat_hold_offset 0.0

# Setup on routed wires
# The rpt_ready paths carry about 0.5 ns of hold delay. The flow's wires read
# about 0.1 ns better than sign-off's at the slow corner, and these paths must
# keep 0.2 ns against the neighbor's clock.
set setup_margin_routed 0.25

# Global route
set route_adjustments {Metal1 0.5 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 15

# Fill, without the decap cells, which break M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
