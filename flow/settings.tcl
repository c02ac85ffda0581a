# ----------------------------------------------------------------------------
# settings.tcl
# Flow settings of Sugarberry-TSN, by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Platform and views
# ----------------------------------------------------------------------------

set design_top    sugarberry_tsn
set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_liberty  $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_macros   {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set view_dir      build/sugarberry_tsn/views
set site_name     unithd
set threads       4

proc platform_setting {name} {
    set channel [open $::platform_dir/config.mk r]
    set text [read $channel]
    close $channel
    set value {}
    set text [string map {"\\\n" " "} $text]
    foreach line [split $text \n] {
        if {[regexp "^\\s*export\\s+$name\\s*(\\+=|\\?=|=)\\s*(.*)$" $line -> operator words]} {
            if {$operator ne "+="} {
                set value {}
            }
            lappend value {*}$words
        }
    }
    return $value
}

proc sram_liberty_files {} {
    lmap macro $::sram_macros { file join $::view_dir $macro.lib }
}

proc sram_lef_files {} {
    lmap macro $::sram_macros { file join $::view_dir $macro.lef }
}

set dont_use_cells [platform_setting DONT_USE_CELLS]
set tap_cell       [platform_setting TAP_CELL_NAME]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set always_on_gates   {u_gate_a1 u_gate_a2 u_gate_a3 u_gate_a4 u_gate_tx_on u_gate_rx0_on u_gate_rx1_on}
set inferred_gate     sky130_fd_sc_hd__sdlclkp_1
set inferred_gate_min 4

# Registers that may get inferred gates
# The crossing FIFOs are named by their port-clock registers alone, because
# their other registers run on clk_core. The only clk_core registers listed
# are the window timer and the snapshot copy, which sit on the always-on
# branch clk_a1 outside every regional gate.
set gated_registers {
    u_ptp_clock/*
    u_gcl_port0/*
    u_gcl_port1/*
    u_tx_port0/*
    u_tx_port1/*
    u_rx_port0/*
    u_rx_port1/*
    u_rx_capture0/*
    u_rx_capture1/*
    u_event_fifo0/mem*
    u_event_fifo1/mem*
    u_time_sync/held*
    u_time_sync/core_time*
    u_time_sync/time_epoch*
    u_window_timer/*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilisation   0.45
set aspect_ratio  1.5
set core_margin   2.0
set west_strip    120.0
set macro_channel 60.0
set macro_pitch_y 6.9
set macro_top_offset 0.8
set flush_limit   14.0

# Core outline in um, fixed at RTL freeze: the estimate from the frozen
# netlist at the utilisation and aspect ratio above
set core_size     {2896.16 1931.20}

# Macro rows, west to east
# The north row leaves a wider channel between the history and the stream
# tables, so that the schedule region reaches the stream tables' read ports.
set south_row       {u_stage0 u_stage1 u_gcl0 u_gcl1}
set north_row       {u_hist0 u_hist1 u_stream0 u_stream1}
set south_orient    R0
set north_orient    MX
set north_extra_gap {u_stream0 100.0}

# Clock regions, each a share of the logic band's width and height
# The south part of the band, up to 0.294 of its height, holds the clk_tx
# units over the read ports of the south row.
# {name units x_from x_to y_from y_to}
set clock_regions {
    g4 {u_config}                                          0.00 0.14 0.294 1.00
    g3 {u_seq_recovery u_rx_egress}                        0.14 0.46 0.55  1.00
    g2 {u_tx_ingress}                                      0.14 0.48 0.294 0.55
    g1 {u_walker u_launch_queue u_dispatch u_window_timer} 0.50 0.86 0.294 1.00
}

# Port-clock regions in um, placed by the nets of each unit
# The transmit ports and gate control executors sit over the read ports
# that they use every clk_tx cycle, with the time counter between them.
# The snapshot sits between G2 and G1 beside the A1 tap, whose branch
# clocks its core-side registers. Each receive port sits east of G3 beside
# the write side of its FIFO, whose storage lies with the recovery unit
# (317 nets against 20 to the capture stage), and each capture stage at
# its pins. These regions stay through the second placement pass.
# {name units x0 y0 x1 y1}
set port_regions {
    tx0   {u_tx_port0}        260.0  477.0  930.0  770.0
    tx1   {u_tx_port1}        930.0  477.0 1560.0  770.0
    ptp   {u_ptp_clock}      1560.0  477.0 1760.0  770.0
    gclp0 {u_gcl_port0}      1760.0  477.0 2200.0  770.0
    gclp1 {u_gcl_port1}      2200.0  477.0 2640.0  770.0
    snap  {u_time_sync}      1380.0  780.0 1448.0  930.0
    rx0   {u_rx_port0}       1336.0 1255.0 1448.0 1473.0
    rx1   {u_rx_port1}       1336.0 1040.0 1448.0 1250.0
    cap0  {u_rx_capture0}    2790.0 1200.0 2896.0 1400.0
    cap1  {u_rx_capture1}    2790.0  560.0 2896.0  760.0
}

# Pins, by edge
set pin_layer_horizontal met3
set pin_layer_vertical   met2
set host_pins    {s_axis_tx_* m_axis_rx_* dma_req_* irq rst_core_n test_mode scan_en}
set east_port0   {mac0_tx_* mac0_rx_* clk_rx0 rst_rx0_n}
set east_port1   {mac1_tx_* mac1_rx_* clk_rx1 rst_rx1_n}
set east_middle  {clk_tx rst_tx_n}
set west_chains  {0 1 2 3 4}
set east_chains  {5 6 7}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width    0.48
set strap_width   1.6
set met4_pitch    27.14
set met5_pitch    27.2

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set place_density   0.55
set signal_layers   met1-met4
set chain_clocks {
    0 clk_core
    1 clk_core
    2 clk_core
    3 clk_core
    4 clk_core
    5 clk_tx
    6 clk_rx0
    7 clk_rx1
}
set first_stage_pattern *stage1*
set unscanned_pattern  u_reset_*/stage*
set chain_column       30.0
set scan_enable_buffer       sky130_fd_sc_hd__buf_8
set scan_enable_fanout       24
set scan_enable_trunk_buffer sky130_fd_sc_hd__buf_16
set scan_enable_branches     4
set port_buffer              sky130_fd_sc_hd__buf_4

# ----------------------------------------------------------------------------
# Clock trees, routing and finishing
# ----------------------------------------------------------------------------

# Timing corners: cell Liberty and extraction rules of each
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set timing_corners {
    ss_100C_1v60 max
    ff_n40C_1v95 min
}
set report_corners {
    ss_100C_1v60 max
    tt_025C_1v80 nom
    ff_n40C_1v95 min
}

proc corner_liberty {corner} {
    file join $::cell_lib_dir sky130_fd_sc_hd__$corner.lib
}

proc corner_rc_rules {rules} {
    file join $::rc_rules_dir rules.openrcx.sky130A.$rules.calibre
}

# Reads the views at every corner and the stage, with both modes
# The SRAMs have a typical view only, so it serves every corner.
proc read_corner_stage {stage corners} {
    define_corners {*}[dict keys $corners]
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef [sram_lef_files] {
        read_lef $lef
    }
    foreach corner [dict keys $corners] {
        read_liberty -corner $corner [corner_liberty $corner]
        foreach liberty [sram_liberty_files] {
            read_liberty -corner $corner $liberty
        }
    }
    read_db $::build_dir/$stage/$stage.odb
}

# Modes: func takes the corners' own scenes, shift gets a scene per corner
proc read_modes {corners} {
    read_sdc -mode func constraints/func.sdc
    read_sdc -mode shift constraints/shift.sdc
    foreach corner [dict keys $corners] {
        define_scene shift_$corner -mode shift \
            -liberty [concat [list [corner_liberty $corner]] [sram_liberty_files]]
    }
    set_mode func
    source $::platform_dir/setRC.tcl
}

# Clock trunk
# A clkinv_16 passes the edge in 0.10 ns before load against 0.26 ns for a
# clkbuf_16, whose first stage is small. Each gate hangs on the trunk
# through tap inverters of its own, one or two so that it sees the clock
# after an even number of inversions.
set trunk_inverter      sky130_fd_sc_hd__clkinv_16
set trunk_stages        3
set trunk_column        50.0
set trunk_length        2972.0
set trunk_keepout       8.16
set trunk_rule          clock_trunk
set trunk_rule_width    {met3 *1 met4 *2}
set trunk_rule_spacing  {met3 *1 met4 *2}
set trunk_layers        {met3 met4}
set tap_inverter        sky130_fd_sc_hd__clkinv_4
set distribution_driver sky130_fd_sc_hd__clkinv_16
set macro_tap_inverter  sky130_fd_sc_hd__clkinv_8
set segment_tolerance   0.1

# The trunk's rule doubles width and spacing on met4 only. On met3 a
# wider wire found no track clear of the power vias at both kinds of met4
# strap, so it jogged between tracks at every strap, one each 13.6 um, and
# the second segment routed 10.2% over its course (runs r18b and r18c).

# The course is release 1.1's, up to the G1 tap at 2,972 um. A column of
# gate copies farther east hangs from that tap on its distribution net:
# taps that followed the G1 copies took the course to 3,347 um, and the
# router then detoured segments 1 and 2 by 9 to 13%. The keep-out holds
# the placer off the course for three rows either side, where the tap
# inverters, the gates beside them and their delay cells sit.

# Regions whose gate is copied, with the number of cells; the copies share
# the enable register and sit at the centroids of their flop clusters
# About 450 flops a copy leaves the clusters room: with G2's 1,961 flops
# in four clusters of at most 500, far flops spilled into a full cluster's
# neighbour, whose tree then spanned 550 um and set the level 0.35 ns above
# the other branches.
set gate_copies {
    g1 13
    g2 5
    g3 2
    g4 3
}
# A copy's cluster stays within eight leaves of 64 flops, three levels of
# the tree builder's tree
set cluster_rounds     8
set cluster_size_limit 500

# Regional gates and their twins, with the side of the trunk they sit on
set gate_pairs {
    g1 u_gate_g1 u_gate_a1  0
    g2 u_gate_g2 u_gate_a2 -1
    g3 u_gate_g3 u_gate_a3  1
    g4 u_gate_g4 u_gate_a4  0
}
set gate_cell_name u_cell

# Unit gates that take the clock at a region's tap, beside its pair
set tap_gates {
    g1 u_window_timer.u_gate_timer
}

# Port clock gates and their always-on twins, balanced within each clock
set port_gate_groups {
    clk_tx  {u_gate_tx_on u_gate_tx0 u_gate_tx1}
    clk_rx0 {u_gate_rx0_on u_gate_rx0}
    clk_rx1 {u_gate_rx1_on u_gate_rx1}
}

# Port clock spines
# Each port clock runs from its pin on a row of clkinv_16 inverters through
# the middle of its loads. Each port gate is copied so that no copy's loads
# span more than the copy span in x, and each copy hangs on the spine
# through tap inverters of its own at the median x of its loads.
set spine_inverter     sky130_fd_sc_hd__clkinv_16
set spine_tap_inverter sky130_fd_sc_hd__clkinv_4
set spine_spacing      700.0
set spine_inset        20.0
set port_copy_span     400.0
set port_copy_flops    300
set port_leaf_span     250.0

# Region boxes, shrunk in placement to their cells' area at this density,
# with room for the area that repair adds
set region_density 0.45
set region_growth  1.3

# Clock tree targets at the slow corner
# The tree's own nets are held to 0.3 ns; an aim of 0.2 ns there took
# the port clocks' trees a level deeper (0.3 to 0.4 ns later). Sign-off
# holds the clock pins to 150 ps at tt, and a clock cell's output
# transition at tt is 0.60 to 0.66 of its value at ss in the Liberty, so
# the nets that drive clock pins are held to 0.2 ns, which leaves about
# 10% for the routed wire: a leaf over it takes the x16 cell of its kind,
# and a gate that drives its flops is split. A tree net that the builder
# leaves over 0.5 ns at ss is split too: on r22a one at 0.73 ns put 13
# clock pins at 156 ps at tt, while nets up to 0.49 ns kept theirs under
# 150 ps.
set tree_skew            0.3
set regional_tree_buffers {
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkinv_8
    sky130_fd_sc_hd__clkinv_16
}
set regional_tree_root   sky130_fd_sc_hd__clkinv_8

# Clock cells of the other trees, and the leaves of every tree
# A leaf of clkbuf_8 drives 16 to 32 sinks within the slew aim at ss, so
# the x16 cells stay in the upper levels where wire crosses a region. The
# trees below the port gates and the inferred gates take buffers only: with
# inverters the tree of the snapshot registers took a level more.
set port_tree_cells {
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16
}
set port_tree_slew     0.3
set leaf_cell          sky130_fd_sc_hd__clkbuf_8
set leaf_cluster_size  24

# Leaves of the regional subtrees
# G1 sets the domain's insertion, so it keeps the stronger inverter.
set regional_leaf_cells {
    g1 sky130_fd_sc_hd__clkinv_16
    g2 sky130_fd_sc_hd__clkinv_8
    g3 sky130_fd_sc_hd__clkinv_8
    g4 sky130_fd_sc_hd__clkinv_8
}

# Inferred gates that drive their flops without a tree of their own
set direct_gate_loads  16
set direct_gate_span   150.0
set clock_pin_slew     0.2
set series_gate_cell     sky130_fd_sc_hd__sdlclkp_4
set regional_tree_slew   0.3
set tree_net_slew_limit  0.5
set insertion_limit      3.5
set region_skew_limit    0.5
set domain_skew_limit    0.7
set region_mean_window   0.1
set port_register_window 0.5
set enable_slack_limit   0.0

# Region whose latest branch the trunk report lists pin by pin
set branch_region        g1

# Port clocks whose port registers the tree stage reports, and the ports
# other than data that it leaves out
set port_clocks          {clk_tx clk_rx0 clk_rx1}
set port_register_skip   {^(clk_|rst_|test_mode$|scan_en$)}

# Clock-path slew limit, on top of the SDC's own, which binds if lower
set clock_slew_limit     1.0

# Clock pins above this slew are counted at every corner, so that a layout
# is seen against sign-off's 150 ps at tt before its sign-off
set clock_pin_slew_report 0.15

# Delay cells that balance the earlier taps, longest first
set balance_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1
    sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkbuf_1
}
set balance_step 0.04

# Timing repair
set hold_margin  0.1
set setup_margin 0.0

# Routing
# Global routing keeps back the share of each layer that the detailed
# router loses to pin access on met1 and met2. met3 and met4 lose little.
set diode_cell      sky130_fd_sc_hd__diode_2
set antenna_margin  30
set route_layer_adjustments {
    met1 0.45
    met2 0.35
    met3 0.1
    met4 0.1
}
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# ----------------------------------------------------------------------------
# Overrides
# ----------------------------------------------------------------------------

# A test case or an experiment may replace any value above
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    foreach override $::env(FLOW_SETTINGS) {
        source $override
    }
}
