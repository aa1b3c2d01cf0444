# SYNTHESIS
# The partitions are hardened separately; here they are black boxes with the ports of their RTL.
set top_module fpc_top
set rtl_files [lsort [glob rtl/*.sv]]
set blackbox_modules {fpc_bank fpc_front}
set clock_period_ps 833
set clock_gate_min_flops 4
# The result skid and output registers load on res_ready, which arrives 415 ps into the cycle.
set clock_gate_free_registers {res_data u_reorder.skid0 u_reorder.skid1}
# The result buffers' words carry the constant bank field in bits 9 and 10.
set memory_map_early 1

# FLOORPLAN
# Banks 0 and 1 stand below the spine, banks 2 and 3 mirrored above it, the front under the notch at the upper right.
set partition_names {fpc_bank fpc_front}
set bank_instances {u_bank0 u_bank1 u_bank2 u_bank3}
set front_instance u_front
set reorder_pattern {*u_reorder*u_macro}
set channel_um 10.0
set channel_limit_um 12.0
set edge_um 2.16
# Ten rows between the core's edge and the front's halo hold the header bus's 1,071 port buffers at about 30%.
set header_gap_um 4.32
set spine_utilization 0.50
set spine_min_um 30.5
set macro_halo_x_um 1.0
set macro_halo_y_um 1.0
set partition_halo_um 0.945
set pin_sides {reg_* left clk_* left rst_* left scan_en left scan_mode left {scan_in\[8\]} left {scan_out\[8\]} left {scan_in\[[0-7]\]} bottom {scan_out\[[0-7]\]} bottom hdr_data* notch_bottom hdr_valid notch_side hdr_ready notch_side
  hdr_length* notch_side hdr_dir notch_side hdr_timestamp* notch_side res_* bottom}
set facing {u_bank0 up u_bank1 up u_bank2 down u_bank3 down}
set side_layer M4
set edge_layer M5
set m5_strap_width_um 0.12
set m5_strap_pair_um 0.312
set result_strap_clearance_um 0.3

# SCAN
# Core chain k runs through the front and the four banks as the RTL joins them, then the top's own flip-flops.
# clk_reg has chain 8.
set scan_chains 8
set scan_core_clock clk_core
set scan_clock_chains {clk_reg 8}
set scan_segments {u_front u_bank0 u_bank1 u_bank2 u_bank3}
# Each core chain ends on a result output register, which is clocked with the other port registers; the chains'
# own last flip-flops stood 68 ps after their mean (run route-5).
set scan_end_ports {res_data*}
set scan_port_side left

# POWER GRID
set grid_style top
set m5_strap_pitch_um 5.4
set m5_strap_offset_um 1.5
set m6_strap_pitch_um 5.4
set top_strap_width_um 0.544
set top_strap_spacing_um 0.128
set top_strap_pitch_um 10.8
set top_strap_offset_um 2.0
# M8 and M9 straps at the kit's widest (2 um), with the 1 um spacing that wide metal needs; six strap pairs every
# 43.2 um bump pitch.
set bump_strap_width_um 2.0
set bump_strap_spacing_um 1.0
set bump_strap_pitch_um 7.2
# Memory M5 straps of 0.312 um put five V4 cuts on each M4 supply stripe crossing, where 0.12 um gave two.
set memory_m5_strap_width_um 0.312
set memory_m5_strap_pitch_um 1.8
set tap_distance_um 25

# PLACEMENT
set port_buffer_cell BUFx2_ASAP7_75t_R
# The result ports leave from the top's own output registers. The header bus and the core chains' scan inputs would
# run straight into the front, so they get buffers of their own at global placement, in the header gap's rows and
# beside the bottom edge. res_ready gets one too: without it, its first gate was an OA21 of the skid stage (run
# route-6).
set buffer_all_ports 0
set port_buffer_patterns {hdr_* res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7]}
# scan_en reaches chain 8 and its clock gate through a buffer of its own, so that repair buffers those 62 enables apart
# from the clk_core enables. The repair still put that buffer's input at the end of its chain of buffers on scan_en,
# 2.6 ns from the port at SS (run route-22).
set scan_enable_branch_clock clk_reg
set scan_enable_branch_cell BUFx6f_ASAP7_75t_R
set place_density 0.60
set setup_margin_ps 10

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_options {-balance_levels}
# Leaf nets of clk_core are brought up to the 90th percentile of the leaves' median arrivals, one buffer per 24 ps.
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_step_ps 24
set clock_balance_percentile 90
# The top's registers wait behind a trunk of buffers ahead of the root for the partitions' trees.
set clock_trunk_max_buffers 40
set clock_repeater_um 60
# Delay chains in front of each partition clock pin's driver, one buffer at a time until the partition's tree middle meets
# the top registers' median arrival.
set partition_clock_buffer BUFx4_ASAP7_75t_L
set partition_clock_step_ps 18
set partition_clock_max_buffers 30
# Sizes and threshold voltages of the pin's driver, from slow to fast, for the last few picoseconds.
set partition_clock_drivers {BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}
# The top times a partition's arcs, and so its tree behind the pin, with the late derate of the constraints, so a
# view's tree middle is compared with the top's derated arrivals at that derate.
set partition_clock_derate 1.05
# The front's header inputs needed 45 ps of hold at FF and its key outputs kept 36 ps, while setup on the headers
# kept 63 ps at SS (run route-4), so its tree middle stands ahead of the top's registers. The 20 ps here keep it where
# the 30 ps of route-15 put it before the derate was counted.
set partition_clock_offset_ps {u_front -20}
set memory_write_clock_pin wclk
# The write data comes from the result buffers through the arbiter's eight gate levels, and at the routed top the write
# clock still stood 58 ps ahead of the result buffers' clocks (setup -31.1 ps into wdata_in).
set memory_write_clock_offset_ps 40
set hold_margin_ps 10
# Hold at SS missed by 33 ps at the banks' result outputs, where the banks' earliest leaves launch (run route-4).
set hold_slow_corner 1
# The header bus's hold buffers landed far from its pins and the front, and their wires overflowed the header gap and
# the front (run route-4), so the front repairs these inputs with extra margin and the top leaves the nets on both
# sides of the port buffers alone.
# The hold buffer that res_ready needed for the event counters drove the skid registers' enables as well, which
# then missed setup at SS by 166 ps, so res_ready is repaired only behind its first gates, and its port buffer's net
# is left alone as well.
set hold_untouched_nets {hdr_data[*] port_net_hdr_data_* res_ready port_net_res_ready}
# The larger hold cells drive a wire with up to 160 ps at SS; the two smallest give less delay per cell.
set hold_buffer_cells {HB1xp67_* HB2xp67_*}
set hold_buffer_percent 60
# The top's hold buffers crowd the result buffers in the spine, beyond the legalizer's default reach of 27 um.
set hold_displacement_um {100 60}

# ROUTING
# Setup repair on routed wires turned a hold buffer on res_ready into a BUFx12f of the fastest flavour, and hold at FF
# missed by 40.9 ps at the end (run route-4), so the hold buffers keep their cells here.
set keep_hold_buffers 1
# Slew and capacitance are repaired with a margin, because the extracted wires come out longer than the global route's.
set slew_margin_pct 20
set min_routing_layer M2
set min_clock_layer M4
set routing_adjustment 0.25
set max_routing_layer M7
# The top's global route ends with congestion at the corridor and the spine's right end (run route-3); more
# iterations ran for over an hour without clearing it, so the top takes a short search and leaves the rest to the
# detailed router.
set congestion_iterations 5
set droute_end_iterations 20

# ROUTED REPAIR
set repair_routed 1
set repair_port_buffers {}
# res_ready's buffer is moved beside its pin: its paths into the result and skid registers are the top's longest.
set repair_buffers_at_pins {port_res_ready}
set repair_clock_pin_slew_ps 55
# Clock sinks and gates move to another net within 20 um, and at most 40 ps earlier than they arrive now.
set repair_clock_reach_um 20
set repair_clock_shift_ps 40
set repair_port_skew_margin_ps 6
# The repair judges port registers at SS alone; a second pass holds them at FF by threshold voltage, to this margin.
set clock_port_margin_ps 4
set repair_clock_buffer BUFx12f_ASAP7_75t_L
set repair_clock_delay_buffer BUFx12f_ASAP7_75t_L
set repair_slew_margin_pct 20
set repair_setup_margin_ps 10
set repair_hold_margin_ps 5
set repair_hold_buffer_percent 10
set repair_displacement_um {40 20}

# ROUTED ECO
set eco_routed 1
set eco_setup_margin_ps 10
set eco_hold_margin_ps 5
# HB2xp67 adds about 60 ps at SS, and up to 99 ps where it drives a wire: one on res_ready's path to res_data[42]
# took that path from +38.5 ps to -14.9 ps at SS (run route-19).
set eco_hold_guard_ps 100
# The header gap has rows now, so the routed ECO may put hold buffers on the header inputs there. With the port
# buffers and the bank's final views, the header and timestamp inputs missed hold at FF by up to 10.2 ps.
set eco_hold_untouched_nets {res_ready port_net_res_ready}
# Flat timing reads hold up to 20 ps worse than the top does at the front's outputs into the skid registers.
set eco_partition_hold_margin_ps 25
set eco_partition_hold_cell HB1xp67_ASAP7_75t_L
set eco_far_displacement_um {80 40}
# The partitions' views now limit the slew at their input pins. Loads still within 10% of that limit after the
# threshold swaps get a repeater half way from their driver, off the partitions and memories, as in the bank.
set eco_slew_repeater_cell BUFx4f_ASAP7_75t_SL
set eco_slew_cluster_um 20
set eco_slew_min_reach_um 30
set eco_slew_macro_margin_um 3
set eco_slew_limit_ps 320
set eco_slew_margin_pct 10
# Its global route takes no capacity margin, so that the repeaters' nets are not sent round the partitions.
set eco_routing_adjustment 0.0

# THRESHOLD SWAPS
# Paths into the partitions read 30 to 70 ps better on the partitions' views than in flat timing. The views' check
# arcs carry no derate, the revised bank takes op_valid 12 ps later to its clock gate, and an INVx1 that drives the
# long wire to a bank's op_valid pin slows the bank's input buffer. With 55 ps of margin over the SDC's 25 ps of setup
# uncertainty, op_valid[2] into bank 2 still missed by 2.1 ps in the revision's flat timing, so the margin is 75 ps.
set swap_partition_uncertainty_ps 100
set swap_hold_margin_ps 5

# LAST VIOLATIONS
# After the edge stage the final report read -0.4 ps of setup at SS from res_ready into two result registers and
# -3.0 ps of hold at SS on a scan path, and the reset ports had no buffer (run route-23). A stage on the routed
# database gives the input ports without a buffer theirs and closes the misses at SS with margins.
set close_hold_margin_ps 4
set close_hold_cell HB1xp67_ASAP7_75t_L
set close_setup_margin_ps 3
# The useful skew at SS keeps each port register this far within the bar at FF. The flow's offsets read 0.4 ps above
# sign-off's on the reorder memory's skid registers at FF (run route-23).
set close_skew_port_margin_ps 1.5
# An FF hold endpoint gets its buffer only where SS setup has this much slack for it.
set close_ff_hold_setup_ps 40
# A clock leaf whose port registers the threshold steps leave beyond the bar at FF may get a repeater on the wire from
# the driver above it, when that driver lies further than this, by the cells here.
set close_clock_repeater_um 60
set close_clock_repeater_cells {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# A register whose clock pin has a slower edge than this at SS on the extracted wires gets a buffer of its own, halfway
# along the line from its net's driver. The routed repair's split buffer of three far registers stood at their
# centroid, 108 um from one of them, whose clock edge sign-off then read at 103.6 ps at TT (run route-27). The figure
# is sign-off's bar, read at SS, where edges are slowest; at 50 ps the step also moved twelve registers whose edges
# passed, port registers among them.
set close_clock_sink_slew_ps 60
set close_clock_sink_cell BUFx12f_ASAP7_75t_L
