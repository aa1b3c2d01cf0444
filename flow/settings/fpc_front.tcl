# SYNTHESIS
set top_module fpc_front
set rtl_files [lsort -unique [glob -nocomplain rtl/fpc_pkg.sv rtl/fpc_front*.sv]]
set blackbox_modules {}
set clock_period_ps 833
set clock_gate_min_flops 4
set clock_gate_free_registers {}

# FLOORPLAN
# Utilization counts standard cells, scan flip-flops as swapped, over the core. The width is the notch's.
set target_utilization 0.54
set utilization_tolerance 0.03
set core_width_um 100.0
set header_data_layer M5
set side_layer M4
set pin_sides {hdr_data* top hdr_valid top hdr_ready top hdr_length* top hdr_dir top hdr_timestamp* top key_* left accept_en left rst_core_n left clk_core left scan_* left}

# SCAN
set scan_chains 8
set scan_core_clock clk_core
set scan_clock_chains {}
set scan_segments {}
set scan_port_side left

# POWER GRID
set grid_style partition
set m5_strap_pitch_um 5.4
# M6 straps every 5.4 um: at 10.8 um the front dropped 1.1% against the 0.8% that a partition may spend.
set m6_strap_pitch_um 5.4
set tap_distance_um 25
set macro_halo_x_um 1.0
set macro_halo_y_um 0.0

# PLACEMENT
set port_buffer_cell BUFx2_ASAP7_75t_R
# The header band under the top edge is full after hold repair. With a buffer at every port, every repair cell there
# was legalized far from its net, and none of five attempts got through global routing with usable timing (run
# route-4), so the front keeps the placement of run route-3.
set buffer_all_ports 0
set place_density 0.70
set setup_margin_ps 10

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_options {}
set hold_margin_ps 10
set hold_buffer_percent 60
set hold_displacement_um {27 27}

# ROUTING
# Slew and capacitance are repaired with a margin, because the extracted wires come out longer than the global route's.
set slew_margin_pct 20
set min_routing_layer M2
set min_clock_layer M4
set routing_adjustment 0.15
set max_routing_layer M6
set congestion_iterations 50
set droute_end_iterations 64

# ROUTED REPAIR
set repair_routed 1
# The routed repair and ECO read this level's constraints before its extraction, and do not repeat a setup repair that
# GRT-0703 stops, as when the level signed off (run route-5), so that it rebuilds to that database. Read the other way,
# the port budgets count from another register than in sign-off (run route-10).
set constraints_before_extraction 1
# These five ports meet a flip-flop or a gate directly. The header band under the top edge had no room for a buffer
# at every port at placement, so only they get one here.
set repair_port_buffers {key_ready scan_out[0] scan_out[1] scan_out[3] scan_out[7]}
set repair_clock_pin_slew_ps 55
# Clock sinks and gates move to another net within 20 um, and at most 40 ps earlier than they arrive now.
set repair_clock_reach_um 20
set repair_clock_shift_ps 40
set repair_port_skew_margin_ps 6
set repair_clock_buffer BUFx12f_ASAP7_75t_L
set repair_clock_delay_buffer BUFx12f_ASAP7_75t_L
# Repaired nets are timed on the placement estimate until they are routed again, and in the crowded bank some came
# back from the router with 60% more wire, so the slew and setup margins are as wide here. A hold margin of 10 ps
# gave 273 hold buffers, and four of them found no site in the header band.
set repair_slew_margin_pct 30
set repair_setup_margin_ps 15
set repair_hold_margin_ps 5
set repair_hold_buffer_percent 10
# The header band under the top edge is full, so new cells may move up to 40 um.
set repair_displacement_um {40 20}

# THRESHOLD SWAPS
# Hold repair at placement left up to 80 ps of hold at FF on header inputs, through two HB4xp67 that take 300 ps at
# SS. Flat timing reads these paths 34 ps worse than the front alone (run release-1.0), from the top's longer clock
# latency under the derates, so the hold buffers on paths with less than 60 ps at SS here take the next faster
# threshold, while hold at FF keeps 15 ps.
set swap_hold_inputs {hdr_valid hdr_data[*] hdr_length[*] hdr_dir hdr_timestamp[*]}
set swap_input_margin_ps 60
set swap_hold_margin_ps 15
