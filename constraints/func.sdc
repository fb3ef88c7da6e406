# Mangaia-QEP functional mode

source [file join [file dirname [info script]] periods.sdc]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty 120 [get_clocks ring_clk]

# The flow reads this file again once the clock tree is built, with clock_tree_built set.
# The clocks are then propagated and the port budgets follow the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
# Hold scan_mode at 0, so that resets pass through their synchronizers and never bypass them.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en at 0, so that every scan flop takes its D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# resets
set resets [get_ports {core_rst_n ring_rst_n}]

# The reset pins are asynchronous and feed the first stages of the reset synchronizers in both
# domains. Bound them to one core_clk period, so that the two synchronizers of one pin see a
# change in the same cycle or the next. Hold means nothing for an asynchronous pin.
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets

# scan chains
# Scan pins carry nothing in this mode. Give them half a period each way, so that the chain
# ends stay close to their pins.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set_input_delay {*}$core_outside -max 500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# chain 15 runs on ring_clk
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]
