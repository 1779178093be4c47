# tcm_chip constraints for the modes func, bist and shift

# mode
if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    error "tcm_chip.sdc: set SIGNOFF_MODE to func, bist or shift"
}
if {$mode ni {func bist shift}} {
    error "tcm_chip.sdc: unknown mode '$mode'"
}
set test [expr {$mode eq "shift"}]

# core_clk
if {$test} {
    set core_period 40.0
    set core_setup_uncertainty 1.2
} else {
    set core_period 7.2727
    set core_setup_uncertainty 0.2182
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# link_clk and the forwarded link_out_clk
# In shift the link domain runs on core_clk through the test clock mux, so
# neither link clock exists there.
if {!$test} {
    create_clock -name link_clk -period 10.0 [get_ports link_in_clk]
    create_generated_clock -name link_out_clk -source [get_ports link_in_clk] -divide_by 1 [get_ports link_out_clk]
    set_clock_uncertainty -setup 0.3 [get_clocks {link_clk link_out_clk}]
    set_clock_uncertainty -hold 0.05 [get_clocks {link_clk link_out_clk}]
}

# port B clock in func
# Port B runs on link_clk through the AND gate of the glitch-free mux. The
# timer traces the late latency of a clock behind a gate through the
# register that drives the gate's enable (9.2 ns insertion at the slow
# corner, against 2 ns on the link tree), so the gate's output carries a
# combinational copy of link_clk, whose latency then follows the gate's
# clock input alone. Its source is link_clk's own port, so that its edges
# are link_clk's and the tree up to the gate counts as latency (with the
# gate's input as source, the timer moved the edges by that latency and
# left a 0.9 ns setup window from link_clk). The enable changes on the
# falling edge of link_clk, and its timing to the gate stays checked as
# clock gating.
if {!$test && $mode eq "func"} {
    create_generated_clock -name link_portb_clk -combinational \
        -source [get_ports link_in_clk] -master_clock link_clk \
        [get_pins u_core.u_reorder.u_portb_mux.u_clk0_gate/X]
    set_clock_uncertainty -setup 0.3 [get_clocks link_portb_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks link_portb_clk]
}

# spi_clk
if {!$test} {
    create_clock -name spi_clk -period 50.0 [get_ports spi_sck]
    set_clock_uncertainty -setup 1.5 [get_clocks spi_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks spi_clk]
}

# behind the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    # Before the tree, the planned lead of the SRAM clocks: the tree clocks
    # the 13 macros about 0.5 ns ahead of their registers, which the SRAM read
    # paths need, so the registers get 0.5 ns of ideal latency and the macros
    # none.
    set_clock_latency 0.5 [get_clocks core_clk]
    set_clock_latency 0.0 [get_pins -hierarchical {*u_macro/A_CLK *u_macro/B_CLK}]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board
set_load 5.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# test pins
# Held constant in each mode: both pins are static while a mode runs, and
# shift needs every clock mux on core_clk and every clock gate open.
set_case_analysis $test [get_ports test_mode]
set_case_analysis $test [get_ports scan_en]
# The scan inputs carry nothing outside shift and are held low in use, so
# their paths into the scan flip-flops are left untimed in func and bist.
if {!$test} {
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# memory BIST
# Held constant per mode: the BIST enables of the 13 macros and the select of
# the port B clock mux change only while the datapath is in soft reset, so no
# path runs through their change.
if {!$test} {
    set bist [expr {$mode eq "bist"}]
    set_case_analysis $bist [get_pins -hierarchical */A_BIST_EN]
    set_case_analysis $bist [get_pins -hierarchical */B_BIST_EN]
    set_case_analysis $bist [get_pins u_core.u_reorder.u_portb_mux.u_output/S]
}


if {!$test} {
    # input link, against link_in_clk at its pin
    set link_inputs [get_ports {link_in_valid link_in_i[*] link_in_q[*]}]
    set_input_delay -clock link_clk -max 4.5 $link_inputs
    set_input_delay -clock link_clk -min 0.0 $link_inputs

    # output link, against the forwarded clock
    set link_outputs [get_ports {link_out_valid link_out_data[*]}]
    set_output_delay -clock link_out_clk -max 4.0 $link_outputs
    set_output_delay -clock link_out_clk -min 0.0 $link_outputs

    # SPI, 40% of the period on both edges of the host
    # A mode-0 host changes spi_cs_n and spi_mosi on the falling edge of
    # spi_sck, so their share counts from that edge.
    set spi_budget [expr {0.4 * 50.0}]
    set_input_delay -clock spi_clk -clock_fall -max $spi_budget [get_ports {spi_cs_n spi_mosi}]
    set_input_delay -clock spi_clk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]
    set_output_delay -clock spi_clk -max $spi_budget [get_ports spi_miso]
    set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

    # asynchronous levels
    # Bounded and not timed against a clock: link_in_ready and irq are
    # registered levels that the receiving side synchronizes, so only their
    # delay to the pad matters and hold has no meaning.
    set_max_delay 10.0 -ignore_clock_latency -to [get_ports link_in_ready]
    set_false_path -hold -to [get_ports link_in_ready]
    set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq]
    set_false_path -hold -to [get_ports irq]
} else {
    # tester, 40% of the shift period at every pin but the clock, reset and test pins
    set tester_budget [expr {0.4 * $core_period}]
    set tester_inputs [get_ports {link_in_valid link_in_i[*] link_in_q[*] spi_cs_n spi_mosi scan_in[*]}]
    set tester_outputs [get_ports {link_in_ready link_out_valid link_out_data[*] spi_miso irq scan_out[*]}]
    set_input_delay -clock core_clk -max $tester_budget $tester_inputs
    set_input_delay -clock core_clk -min 0.0 $tester_inputs
    set_output_delay -clock core_clk -max $tester_budget $tester_outputs
    set_output_delay -clock core_clk -min 0.0 $tester_outputs
}

# forwarded clock
# link_out_clk carries a clock, not data, and the data ports are timed
# against it, so its own pad path is only bounded to one link cycle. In shift
# it forwards core_clk, against which the tester samples nothing, so there the
# bound is the part of the shift cycle that the tester's share leaves.
set forward_bound [expr {$test ? 0.6 * $core_period : 10.0}]
set_max_delay $forward_bound -to [get_ports link_out_clk]
# Hold on a clock seen as data would compare an edge with itself.
set_false_path -hold -to [get_ports link_out_clk]

# chip reset
# rst_n is asynchronous to every clock and is bounded to the reset
# synchronizers, and in test mode to every reset pin, where the tree is
# larger and the shift cycle longer.
set reset_bound [expr {$test ? 20.0 : 10.0}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# Release is timed by the synchronizers themselves, so hold has no meaning.
set_false_path -hold -from [get_ports rst_n]

# clock-domain crossings
# Every path between the asynchronous clocks goes through a Gray pointer, a
# toggle handshake or a reset synchronizer. Each is bounded by the shorter
# period so that the bits of a Gray word or a held word arrive within one
# capture cycle, and hold between unrelated clocks has no meaning.
# The port B clock of func is link_clk behind a gate and crosses as it does.
if {!$test} {
    set crossings {core_clk link_clk link_clk core_clk core_clk spi_clk spi_clk core_clk}
    if {$mode eq "func"} {
        lappend crossings core_clk link_portb_clk link_portb_clk core_clk
    }
    foreach {from to} $crossings {
        set_max_delay $core_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# spi_cs_n into the core domain
# spi_cs_n also reaches a synchronizer in the core domain, after the host's
# own share of the SPI period, so its bound adds that share to one core period.
if {!$test} {
    set_max_delay [expr {0.4 * 50.0 + $core_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]
}

# SPI front end release by rst_n
# A frame that armed lets through after rst_n must find the front end out of
# reset at its first rising spi_sck edge, half an spi_sck period after
# spi_cs_n falls. armed lets it through only if spi_cs_n fell less than one
# core period, the spi_cs_n bound above and the core skew before rst_n rose,
# so rst_n gets the rest of the half period to the front end's reset pins.
# The bound holds the tree's skew in its budget, so it applies behind the
# tree, where every stage from the clock tree on and sign-off time it.
if {!$test && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set spi_lead [expr {0.5 * 50.0}]
    set spi_front_reset [get_pins {u_core.u_spi.edge_count*/RESET_B u_core.u_spi.shift*/RESET_B
        u_core.u_spi.frame_read*/RESET_B u_core.u_spi.frame_addr*/RESET_B
        u_core.u_spi.out_shift*/RESET_B u_core.u_spi.spi_miso*/RESET_B}]
    set_max_delay [expr {$spi_lead - 2 * $core_period - 0.6}] -ignore_clock_latency \
        -from [get_ports rst_n] -to $spi_front_reset
}
