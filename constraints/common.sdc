# Mangaia-QEP constraints for every mode

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# input stream
set input_stream [get_ports {in_tdata* in_tvalid in_tlast}]
set_input_delay {*}$core_outside -max 450 $input_stream
set_input_delay {*}$core_outside -min 0 $input_stream
set_output_delay {*}$core_outside -max 450 [get_ports in_tready]
set_output_delay {*}$core_outside -min 0 [get_ports in_tready]

# output stream
set output_stream [get_ports {out_tdata* out_tvalid out_tlast out_tuser*}]
set_output_delay {*}$core_outside -max 500 $output_stream
set_output_delay {*}$core_outside -min 0 $output_stream
set_input_delay {*}$core_outside -max 500 [get_ports out_tready]
set_input_delay {*}$core_outside -min 0 [get_ports out_tready]

# configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -max 1600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# ring node registers
# Synthesis keeps the ring node as a module, so its registers follow a slash there and a dot
# in the flat netlist of the layout.
set node u_ring_node.
if {[llength [get_cells -quiet u_ring_node]]} {
  set node u_ring_node/
}
set fifo ${node}u_fifo.

# ring to core

# Bound the Gray write pointer to one core_clk period, so that its bits reach the read side
# within one sample of each other and the synchronizer takes the old or the new count. Hold
# between the two clocks means nothing.
set_max_delay -ignore_clock_latency $core_period -from [get_cells ${fifo}write_gray*] -to [get_cells ${fifo}u_write_pointer_sync.first*]
set_false_path -hold -from [get_cells ${fifo}write_gray*] -to [get_cells ${fifo}u_write_pointer_sync.first*]

# A FIFO word is written at the ring_clk edge that advances the write pointer, and the core
# reads it two core_clk edges after the pointer's first stage at the earliest, so the word has
# two core_clk periods. Bound it to 1000 ps in every grade: one period of the 1.0 GHz releases,
# with a whole period of margin, and 654.6 ps inside the two periods of the 827.3 ps grade. No
# hold check applies.
set_max_delay -ignore_clock_latency 1000 -from [get_cells ${fifo}entry*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells ${fifo}entry*] -to [get_clocks core_clk]

# Bound the acknowledgement toggle to one core_clk period, like the pointers, so that the
# response handshake has a known delay. No hold check applies.
set_max_delay -ignore_clock_latency $core_period -from [get_cells ${node}answer_toggle*] -to [get_cells ${node}u_answer_toggle_sync.first*]
set_false_path -hold -from [get_cells ${node}answer_toggle*] -to [get_cells ${node}u_answer_toggle_sync.first*]

# core to ring

# Bound the Gray read pointer to one core_clk period. It can advance at every core_clk edge,
# and two steps in flight at once would break its one-bit change. No hold check applies.
set_max_delay -ignore_clock_latency $core_period -from [get_cells ${fifo}read_gray*] -to [get_cells ${fifo}u_read_pointer_sync.first*]
set_false_path -hold -from [get_cells ${fifo}read_gray*] -to [get_cells ${fifo}u_read_pointer_sync.first*]

# Bound the response toggle to one core_clk period, so that the handshake has a known delay.
# No hold check applies.
set_max_delay -ignore_clock_latency $core_period -from [get_cells ${node}response_toggle*] -to [get_cells ${node}u_response_toggle_sync.first*]
set_false_path -hold -from [get_cells ${node}response_toggle*] -to [get_cells ${node}u_response_toggle_sync.first*]

# The held response is written at the core_clk edge of its toggle and taken by the ring side
# two ring_clk edges after the toggle's first stage, and not changed before the acknowledgement
# returns. Bound it to 1000 ps in every grade, far inside the two ring_clk periods of that
# window (at least 6664 ps). No hold check applies.
set_max_delay -ignore_clock_latency 1000 -from [get_cells ${node}response_held_data*] -to [get_cells ${node}answer_data*]
set_false_path -hold -from [get_cells ${node}response_held_data*] -to [get_cells ${node}answer_data*]

# Derate every cell and net by 5% early and late for on-chip variation.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so derate them by 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
