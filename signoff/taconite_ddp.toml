include = "signoff/taconite_ddp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/taconite_ddp/base/1_3_synth.v"
odb = "build/flow/results/asap7/taconite_ddp/base/6_final.odb"
gds = "build/flow/results/asap7/taconite_ddp/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SHIFT PORT BUDGETS
# The capture and record ports are idle in shift but still reach scan flops. The tester holds them
# inside the scan window, which the shift SDC gives as their budget.
[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rec_t*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for SDFH and stitched into 8 chains in the layout; the RTL ties scan_out low and leaves scan_in unread"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray_q*", "u_ingress_fifo.overflow_gray_q*", "u_ingress_fifo.read_gray_q*",
        "u_egress_fifo.write_gray_q*", "u_egress_fifo.read_gray_q*",
        "u_ingress_fifo.write_pointer_q*", "u_ingress_fifo.overflow_count_q*", "u_egress_fifo.write_pointer_q*"]
reason = "Gray-coded FIFO pointers and overflow count, each bit through a two-flop sync_cell, bounded by one destination period; synthesis merges the top Gray bit of a write-side count with the binary count's, so the source flop may carry the binary name"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_request_q", "u_ingress_fifo.write_ack_q", "u_ingress_fifo.read_request_q",
        "u_ingress_fifo.read_ack_q", "u_egress_fifo.write_request_q", "u_egress_fifo.write_ack_q",
        "u_egress_fifo.read_request_q", "u_egress_fifo.read_ack_q"]
reason = "flush request and acknowledge levels of the FIFO handshake, each through a two-flop sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "rx_rst_n", "rec_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by the three-flop reset_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "rec_rst_n"]
modes = ["shift"]
reason = "in shift every reset_sync flop is a scan flop on scan_clk and scan_mode holds the synchronizer outputs inactive"
