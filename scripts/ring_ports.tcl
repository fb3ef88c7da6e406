# Ring ports of qep

# The hops are written as in the bus list, for the bus check to time: ports
# matched by glob patterns, or every register.

bus {Ring input} {pins to ring registers} \
  {ports {ring_in_valid ring_in_data*}} \
  {cells {.}}
bus {Ring output} {ring registers to pins} \
  {cells {.}} \
  {ports {ring_out_valid ring_out_data*}}
