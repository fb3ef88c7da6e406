# Timing classes of the 1.2 GHz grade

# The classes of paths that missed 831.5 ps on the release 1.0 layout, in
# the form of the bus list. Each hop names the class, its path and its two
# ends.

bus {Active set to ALU} {active configuration to the ALU's first registers} \
  {cells {^u_cfg\.active_cfg\[}} \
  {cells {^u_grid\.stage\[[1-4]\]\..*\.alu\.u_cell\.(first|second|less_flag|equal_flag)(\[|\$)}}

bus {Multiplier first cycle} {operands to the partial products} \
  {cells {^u_grid\.stage\[[1-4]\]\..*\.mul\.u_cell\.operand_[ab]\[}} \
  {cells {^u_grid\.stage\[[1-4]\]\..*\.mul\.u_cell\.part\[}}

bus {out_tready} {out_tready to the output registers and skid} \
  {ports out_tready} \
  {cells {^u_obuf\.(out_tdata|skid)}}

bus {Taps to output crossbar} {tap registers to the output crossbar} \
  {cells {^u_dchan\.tap_data\[}} \
  {cells {^u_ocbar\.}}

bus {Ring FIFO to shadow} {FIFO words to the configuration shadow} \
  {cells {^u_ring_node\.u_fifo\.entry\[}} \
  {cells {^u_cfg\.shadow\[}}

bus {Active set to lanes} {active configuration to the delay lanes} \
  {cells {^u_cfg\.active_cfg\[}} \
  {cells {^u_dchan\.lane_data\[}}
