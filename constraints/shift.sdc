# Mangaia-QEP scan shift mode

source [file join [file dirname [info script]] periods.sdc]

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty 120 [get_clocks ring_clk]

# The flow reads this file again once the clock tree is built, with clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
# Hold scan_mode at 1, so that each reset pin drives its domain's reset past the synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en at 1, so that every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Stream and ring ports keep their functional budgets, since the neighbours' delays do not
# depend on the clock period.
source [file join [file dirname [info script]] common.sdc]

# resets
set resets [get_ports {core_rst_n ring_rst_n}]

# With the synchronizers bypassed, a reset pin reaches the reset logic of every flop in its
# domain, which no flop takes while scan_en is 1. Bound it to half a shift period, so that it
# has settled by the first edge after scan_en falls. Hold means nothing for an asynchronous pin.
set_max_delay -ignore_clock_latency 5000 -from $resets
set_false_path -hold -from $resets

# scan chains 0 to 14
# The chip's test controller gets 4 ns of each shift period on either side of the block.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# scan chain 15 on ring_clk
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]
