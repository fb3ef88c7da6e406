# Mangaia-QEP sign-off settings of the block, shared by release 1.0, its ECO
# and the speed grade. Each configuration states its own timing modes, since
# the grade gives the constraints its periods.

# SRAM macros with the project's own models
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# drivers and loads on every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# stream and ring ports keep their budgets while shifting
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ring to core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_fifo.write_gray", "u_ring_node.u_fifo.read_gray", "u_ring_node.answer_toggle", "u_ring_node.response_toggle"]
reason = "Gray pointers of the ring-to-core FIFO and the toggles of the read response handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_fifo.entry", "u_ring_node.response_held_data"]
reason = "FIFO words held until the synchronized write pointer passes them; response data held until the synchronized toggle is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two flops in both clock domains"

# scan is stitched into the placed netlist
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, so the RTL has the ports only"
