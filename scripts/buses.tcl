# Long buses of qep

# Each hop names the bus, the hop, and its two ends. An end is either the
# instances whose names match a regular expression (registers and macros)
# or ports matched by glob patterns.

# row bus, with the station at cycle 2
bus {Row bus} {row register to station} \
  {cells {^u_cbuf\.assembled_row\[}} \
  {cells {^u_cbuf\.row_data\[}}
bus {Row bus} {station to stage 1, lanes and row carry} \
  {cells {^u_cbuf\.row_data\[}} \
  {cells {^u_grid\.stage\[1\]\..*\.u_cell\.operand_[ab]\[|^u_dchan\.lane_data\[|^u_rcarry\.g_stage\[0\]\.data\[}}

# row carry, a station every cycle from 3 to 18
bus {Row carry} {stage to stage and to the output crossbar} \
  {cells {^u_rcarry\.g_stage\[[0-9]+\]\.data\[}} \
  {cells {^u_rcarry\.g_stage\[[0-9]+\]\.data\[|^u_ocbar\.}}

# stage outputs to the next crossbar, and stage 4 to the output crossbar
bus {Stage to stage} {stage outputs to the next operands} \
  {cells {^u_grid\.stage\[[1-4]\]\..*\.u_cell\.result(\[|\$)}} \
  {cells {^u_grid\.stage\[[2-4]\]\..*\.u_cell\.(operand_[ab]|index)\[|^u_ocbar\.}}

# taps to the crossbars of stages 2 to 4 and the output crossbar
bus {Tap bus} {tap registers to the crossbars} \
  {cells {^u_dchan\.tap_data\[}} \
  {cells {^u_grid\.stage\[[2-4]\]\..*\.u_cell\.(operand_[ab]|index)\[|^u_ocbar\.}}

# columns and stage 1 to 3 outputs to the lane registers
bus {Lane source bus} {sources to lane registers} \
  {cells {^u_cbuf\.row_data\[|^u_grid\.stage\[[1-3]\]\..*\.u_cell\.result(\[|\$)}} \
  {cells {^u_dchan\.lane_data\[}}

# output crossbar to the buffer, with the station at cycle 20
bus {Buffer bus} {output crossbar register to station} \
  {cells {^u_ocbar\.beat_data\[}} \
  {cells {^u_obuf\.station_data\[}}
bus {Buffer bus} {station to buffer macros} \
  {cells {^u_obuf\.station_data\[}} \
  {cells {^u_obuf\.g_bank\[[0-9]\]\.u_entries\.u_macro$}}

# stream pins to and from their registers
bus {Input stream} {pins to input registers} \
  {ports {in_tdata* in_tvalid in_tlast}} \
  {cells {.}}
bus {Input stream} {ready register to pin} \
  {cells {.}} \
  {ports {in_tready}}
bus {Output stream} {output registers to pins} \
  {cells {.}} \
  {ports {out_tdata* out_tvalid out_tlast out_tuser*}}
bus {Output stream} {ready pin to registers} \
  {ports {out_tready}} \
  {cells {.}}
