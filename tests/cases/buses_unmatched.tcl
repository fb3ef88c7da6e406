# Bus list whose row bus names a station register that the netlist does not have

bus {Row bus} {row register to station} \
  {cells {^u_cbuf\.assembled_row\[}} \
  {cells {^u_cbuf\.row_station\[}}
