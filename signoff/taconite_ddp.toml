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
        "u_egress_fifo.write_gray_q*", "u_egress_fifo.read_gray_q*"]
reason = "Gray-coded FIFO pointers and overflow count, each bit through a two-flop sync_cell, bounded by one destination period"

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

# FEED POINTS (written by flow/scripts/feed_points.py from the final database)
[power.sources]
VDD = [
  ["M7", 4.724, 5.400],
  ["M7", 15.524, 5.400],
  ["M7", 26.324, 5.400],
  ["M7", 37.124, 5.400],
  ["M7", 47.924, 5.400],
  ["M7", 58.724, 5.400],
  ["M7", 69.524, 5.400],
  ["M7", 80.324, 5.400],
  ["M7", 91.124, 5.400],
  ["M7", 101.924, 5.400],
  ["M7", 112.724, 5.400],
  ["M7", 123.524, 5.400],
  ["M7", 134.324, 5.400],
  ["M7", 145.124, 5.400],
  ["M7", 155.924, 5.400],
  ["M7", 166.724, 5.400],
  ["M7", 177.524, 5.400],
  ["M7", 188.324, 5.400],
  ["M7", 199.124, 5.400],
  ["M7", 209.924, 5.400],
  ["M7", 220.724, 5.400],
  ["M7", 231.524, 5.400],
  ["M7", 242.324, 5.400],
  ["M7", 253.124, 5.400],
  ["M7", 263.924, 5.400],
  ["M7", 274.724, 5.400],
  ["M7", 285.524, 5.400],
  ["M7", 296.324, 5.400],
  ["M7", 307.124, 5.400],
  ["M7", 317.924, 5.400],
  ["M7", 328.724, 5.400],
  ["M7", 339.524, 5.400],
  ["M7", 350.324, 5.400],
  ["M7", 4.724, 27.000],
  ["M7", 15.524, 27.000],
  ["M7", 26.324, 27.000],
  ["M7", 37.124, 27.000],
  ["M7", 47.924, 27.000],
  ["M7", 58.724, 27.000],
  ["M7", 69.524, 27.000],
  ["M7", 80.324, 27.000],
  ["M7", 91.124, 27.000],
  ["M7", 101.924, 27.000],
  ["M7", 112.724, 27.000],
  ["M7", 123.524, 27.000],
  ["M7", 134.324, 27.000],
  ["M7", 145.124, 27.000],
  ["M7", 155.924, 27.000],
  ["M7", 166.724, 27.000],
  ["M7", 177.524, 27.000],
  ["M7", 188.324, 27.000],
  ["M7", 199.124, 27.000],
  ["M7", 209.924, 27.000],
  ["M7", 220.724, 27.000],
  ["M7", 231.524, 27.000],
  ["M7", 242.324, 27.000],
  ["M7", 253.124, 27.000],
  ["M7", 263.924, 27.000],
  ["M7", 274.724, 27.000],
  ["M7", 285.524, 27.000],
  ["M7", 296.324, 27.000],
  ["M7", 307.124, 27.000],
  ["M7", 317.924, 27.000],
  ["M7", 328.724, 27.000],
  ["M7", 339.524, 27.000],
  ["M7", 350.324, 27.000],
  ["M7", 4.724, 48.600],
  ["M7", 15.524, 48.600],
  ["M7", 26.324, 48.600],
  ["M7", 37.124, 48.600],
  ["M7", 47.924, 48.600],
  ["M7", 58.724, 48.600],
  ["M7", 69.524, 48.600],
  ["M7", 80.324, 48.600],
  ["M7", 91.124, 48.600],
  ["M7", 101.924, 48.600],
  ["M7", 112.724, 48.600],
  ["M7", 123.524, 48.600],
  ["M7", 134.324, 48.600],
  ["M7", 145.124, 48.600],
  ["M7", 155.924, 48.600],
  ["M7", 166.724, 48.600],
  ["M7", 177.524, 48.600],
  ["M7", 188.324, 48.600],
  ["M7", 199.124, 48.600],
  ["M7", 209.924, 48.600],
  ["M7", 220.724, 48.600],
  ["M7", 231.524, 48.600],
  ["M7", 242.324, 48.600],
  ["M7", 253.124, 48.600],
  ["M7", 263.924, 48.600],
  ["M7", 274.724, 48.600],
  ["M7", 285.524, 48.600],
  ["M7", 296.324, 48.600],
  ["M7", 307.124, 48.600],
  ["M7", 317.924, 48.600],
  ["M7", 328.724, 48.600],
  ["M7", 339.524, 48.600],
  ["M7", 350.324, 48.600],
  ["M7", 4.724, 70.200],
  ["M7", 15.524, 70.200],
  ["M7", 26.324, 70.200],
  ["M7", 37.124, 70.200],
  ["M7", 47.924, 70.200],
  ["M7", 58.724, 70.200],
  ["M7", 69.524, 70.200],
  ["M7", 80.324, 70.200],
  ["M7", 91.124, 70.200],
  ["M7", 101.924, 70.200],
  ["M7", 112.724, 70.200],
  ["M7", 123.524, 70.200],
  ["M7", 134.324, 70.200],
  ["M7", 145.124, 70.200],
  ["M7", 155.924, 70.200],
  ["M7", 166.724, 70.200],
  ["M7", 177.524, 70.200],
  ["M7", 188.324, 70.200],
  ["M7", 199.124, 70.200],
  ["M7", 209.924, 70.200],
  ["M7", 220.724, 70.200],
  ["M7", 231.524, 70.200],
  ["M7", 242.324, 70.200],
  ["M7", 253.124, 70.200],
  ["M7", 263.924, 70.200],
  ["M7", 274.724, 70.200],
  ["M7", 285.524, 70.200],
  ["M7", 296.324, 70.200],
  ["M7", 307.124, 70.200],
  ["M7", 317.924, 70.200],
  ["M7", 328.724, 70.200],
  ["M7", 339.524, 70.200],
  ["M7", 350.324, 70.200],
  ["M7", 4.724, 91.800],
  ["M7", 15.524, 91.800],
  ["M7", 26.324, 91.800],
  ["M7", 37.124, 91.800],
  ["M7", 47.924, 91.800],
  ["M7", 58.724, 91.800],
  ["M7", 69.524, 91.800],
  ["M7", 80.324, 91.800],
  ["M7", 91.124, 91.800],
  ["M7", 101.924, 91.800],
  ["M7", 112.724, 91.800],
  ["M7", 123.524, 91.800],
  ["M7", 134.324, 91.800],
  ["M7", 145.124, 91.800],
  ["M7", 155.924, 91.800],
  ["M7", 166.724, 91.800],
  ["M7", 177.524, 91.800],
  ["M7", 188.324, 91.800],
  ["M7", 199.124, 91.800],
  ["M7", 209.924, 91.800],
  ["M7", 220.724, 91.800],
  ["M7", 231.524, 91.800],
  ["M7", 242.324, 91.800],
  ["M7", 253.124, 91.800],
  ["M7", 263.924, 91.800],
  ["M7", 274.724, 91.800],
  ["M7", 285.524, 91.800],
  ["M7", 296.324, 91.800],
  ["M7", 307.124, 91.800],
  ["M7", 317.924, 91.800],
  ["M7", 328.724, 91.800],
  ["M7", 339.524, 91.800],
  ["M7", 350.324, 91.800],
  ["M7", 4.724, 113.400],
  ["M7", 15.524, 113.400],
  ["M7", 26.324, 113.400],
  ["M7", 37.124, 113.400],
  ["M7", 47.924, 113.400],
  ["M7", 58.724, 113.400],
  ["M7", 69.524, 113.400],
  ["M7", 80.324, 113.400],
  ["M7", 91.124, 113.400],
  ["M7", 101.924, 113.400],
  ["M7", 112.724, 113.400],
  ["M7", 123.524, 113.400],
  ["M7", 134.324, 113.400],
  ["M7", 145.124, 113.400],
  ["M7", 155.924, 113.400],
  ["M7", 166.724, 113.400],
  ["M7", 177.524, 113.400],
  ["M7", 188.324, 113.400],
  ["M7", 199.124, 113.400],
  ["M7", 209.924, 113.400],
  ["M7", 220.724, 113.400],
  ["M7", 231.524, 113.400],
  ["M7", 242.324, 113.400],
  ["M7", 253.124, 113.400],
  ["M7", 263.924, 113.400],
  ["M7", 274.724, 113.400],
  ["M7", 285.524, 113.400],
  ["M7", 296.324, 113.400],
  ["M7", 307.124, 113.400],
  ["M7", 317.924, 113.400],
  ["M7", 328.724, 113.400],
  ["M7", 339.524, 113.400],
  ["M7", 350.324, 113.400],
  ["M7", 4.724, 135.000],
  ["M7", 15.524, 135.000],
  ["M7", 26.324, 135.000],
  ["M7", 37.124, 135.000],
  ["M7", 47.924, 135.000],
  ["M7", 58.724, 135.000],
  ["M7", 69.524, 135.000],
  ["M7", 80.324, 135.000],
  ["M7", 91.124, 135.000],
  ["M7", 101.924, 135.000],
  ["M7", 112.724, 135.000],
  ["M7", 123.524, 135.000],
  ["M7", 134.324, 135.000],
  ["M7", 145.124, 135.000],
  ["M7", 155.924, 135.000],
  ["M7", 166.724, 135.000],
  ["M7", 177.524, 135.000],
  ["M7", 188.324, 135.000],
  ["M7", 199.124, 135.000],
  ["M7", 209.924, 135.000],
  ["M7", 220.724, 135.000],
  ["M7", 231.524, 135.000],
  ["M7", 242.324, 135.000],
  ["M7", 253.124, 135.000],
  ["M7", 263.924, 135.000],
  ["M7", 274.724, 135.000],
  ["M7", 285.524, 135.000],
  ["M7", 296.324, 135.000],
  ["M7", 307.124, 135.000],
  ["M7", 317.924, 135.000],
  ["M7", 328.724, 135.000],
  ["M7", 339.524, 135.000],
  ["M7", 350.324, 135.000],
  ["M7", 4.724, 156.600],
  ["M7", 15.524, 156.600],
  ["M7", 26.324, 156.600],
  ["M7", 37.124, 156.600],
  ["M7", 47.924, 156.600],
  ["M7", 58.724, 156.600],
  ["M7", 69.524, 156.600],
  ["M7", 80.324, 156.600],
  ["M7", 91.124, 156.600],
  ["M7", 101.924, 156.600],
  ["M7", 112.724, 156.600],
  ["M7", 123.524, 156.600],
  ["M7", 134.324, 156.600],
  ["M7", 145.124, 156.600],
  ["M7", 155.924, 156.600],
  ["M7", 166.724, 156.600],
  ["M7", 177.524, 156.600],
  ["M7", 188.324, 156.600],
  ["M7", 199.124, 156.600],
  ["M7", 209.924, 156.600],
  ["M7", 220.724, 156.600],
  ["M7", 231.524, 156.600],
  ["M7", 242.324, 156.600],
  ["M7", 253.124, 156.600],
  ["M7", 263.924, 156.600],
  ["M7", 274.724, 156.600],
  ["M7", 285.524, 156.600],
  ["M7", 296.324, 156.600],
  ["M7", 307.124, 156.600],
  ["M7", 317.924, 156.600],
  ["M7", 328.724, 156.600],
  ["M7", 339.524, 156.600],
  ["M7", 350.324, 156.600],
  ["M7", 4.724, 178.200],
  ["M7", 15.524, 178.200],
  ["M7", 26.324, 178.200],
  ["M7", 37.124, 178.200],
  ["M7", 47.924, 178.200],
  ["M7", 58.724, 178.200],
  ["M7", 69.524, 178.200],
  ["M7", 80.324, 178.200],
  ["M7", 91.124, 178.200],
  ["M7", 101.924, 178.200],
  ["M7", 112.724, 178.200],
  ["M7", 123.524, 178.200],
  ["M7", 134.324, 178.200],
  ["M7", 145.124, 178.200],
  ["M7", 155.924, 178.200],
  ["M7", 166.724, 178.200],
  ["M7", 177.524, 178.200],
  ["M7", 188.324, 178.200],
  ["M7", 199.124, 178.200],
  ["M7", 209.924, 178.200],
  ["M7", 220.724, 178.200],
  ["M7", 231.524, 178.200],
  ["M7", 242.324, 178.200],
  ["M7", 253.124, 178.200],
  ["M7", 263.924, 178.200],
  ["M7", 274.724, 178.200],
  ["M7", 285.524, 178.200],
  ["M7", 296.324, 178.200],
  ["M7", 307.124, 178.200],
  ["M7", 317.924, 178.200],
  ["M7", 328.724, 178.200],
  ["M7", 339.524, 178.200],
  ["M7", 350.324, 178.200],
  ["M7", 4.724, 199.800],
  ["M7", 15.524, 199.800],
  ["M7", 26.324, 199.800],
  ["M7", 37.124, 199.800],
  ["M7", 47.924, 199.800],
  ["M7", 58.724, 199.800],
  ["M7", 69.524, 199.800],
  ["M7", 80.324, 199.800],
  ["M7", 91.124, 199.800],
  ["M7", 101.924, 199.800],
  ["M7", 112.724, 199.800],
  ["M7", 123.524, 199.800],
  ["M7", 134.324, 199.800],
  ["M7", 145.124, 199.800],
  ["M7", 155.924, 199.800],
  ["M7", 166.724, 199.800],
  ["M7", 177.524, 199.800],
  ["M7", 188.324, 199.800],
  ["M7", 199.124, 199.800],
  ["M7", 209.924, 199.800],
  ["M7", 220.724, 199.800],
  ["M7", 231.524, 199.800],
  ["M7", 242.324, 199.800],
  ["M7", 253.124, 199.800],
  ["M7", 263.924, 199.800],
  ["M7", 274.724, 199.800],
  ["M7", 285.524, 199.800],
  ["M7", 296.324, 199.800],
  ["M7", 307.124, 199.800],
  ["M7", 317.924, 199.800],
  ["M7", 328.724, 199.800],
  ["M7", 339.524, 199.800],
  ["M7", 350.324, 199.800],
  ["M7", 4.724, 221.400],
  ["M7", 15.524, 221.400],
  ["M7", 26.324, 221.400],
  ["M7", 37.124, 221.400],
  ["M7", 47.924, 221.400],
  ["M7", 58.724, 221.400],
  ["M7", 69.524, 221.400],
  ["M7", 80.324, 221.400],
  ["M7", 91.124, 221.400],
  ["M7", 101.924, 221.400],
  ["M7", 112.724, 221.400],
  ["M7", 123.524, 221.400],
  ["M7", 134.324, 221.400],
  ["M7", 145.124, 221.400],
  ["M7", 155.924, 221.400],
  ["M7", 166.724, 221.400],
  ["M7", 177.524, 221.400],
  ["M7", 188.324, 221.400],
  ["M7", 199.124, 221.400],
  ["M7", 209.924, 221.400],
  ["M7", 220.724, 221.400],
  ["M7", 231.524, 221.400],
  ["M7", 242.324, 221.400],
  ["M7", 253.124, 221.400],
  ["M7", 263.924, 221.400],
  ["M7", 274.724, 221.400],
  ["M7", 285.524, 221.400],
  ["M7", 296.324, 221.400],
  ["M7", 307.124, 221.400],
  ["M7", 317.924, 221.400],
  ["M7", 328.724, 221.400],
  ["M7", 339.524, 221.400],
  ["M7", 350.324, 221.400],
]
VSS = [
  ["M7", 4.052, 16.200],
  ["M7", 14.852, 16.200],
  ["M7", 25.652, 16.200],
  ["M7", 36.452, 16.200],
  ["M7", 47.252, 16.200],
  ["M7", 58.052, 16.200],
  ["M7", 68.852, 16.200],
  ["M7", 79.652, 16.200],
  ["M7", 90.452, 16.200],
  ["M7", 101.252, 16.200],
  ["M7", 112.052, 16.200],
  ["M7", 122.852, 16.200],
  ["M7", 133.652, 16.200],
  ["M7", 144.452, 16.200],
  ["M7", 155.252, 16.200],
  ["M7", 166.052, 16.200],
  ["M7", 176.852, 16.200],
  ["M7", 187.652, 16.200],
  ["M7", 198.452, 16.200],
  ["M7", 209.252, 16.200],
  ["M7", 220.052, 16.200],
  ["M7", 230.852, 16.200],
  ["M7", 241.652, 16.200],
  ["M7", 252.452, 16.200],
  ["M7", 263.252, 16.200],
  ["M7", 274.052, 16.200],
  ["M7", 284.852, 16.200],
  ["M7", 295.652, 16.200],
  ["M7", 306.452, 16.200],
  ["M7", 317.252, 16.200],
  ["M7", 328.052, 16.200],
  ["M7", 338.852, 16.200],
  ["M7", 349.652, 16.200],
  ["M7", 4.052, 37.800],
  ["M7", 14.852, 37.800],
  ["M7", 25.652, 37.800],
  ["M7", 36.452, 37.800],
  ["M7", 47.252, 37.800],
  ["M7", 58.052, 37.800],
  ["M7", 68.852, 37.800],
  ["M7", 79.652, 37.800],
  ["M7", 90.452, 37.800],
  ["M7", 101.252, 37.800],
  ["M7", 112.052, 37.800],
  ["M7", 122.852, 37.800],
  ["M7", 133.652, 37.800],
  ["M7", 144.452, 37.800],
  ["M7", 155.252, 37.800],
  ["M7", 166.052, 37.800],
  ["M7", 176.852, 37.800],
  ["M7", 187.652, 37.800],
  ["M7", 198.452, 37.800],
  ["M7", 209.252, 37.800],
  ["M7", 220.052, 37.800],
  ["M7", 230.852, 37.800],
  ["M7", 241.652, 37.800],
  ["M7", 252.452, 37.800],
  ["M7", 263.252, 37.800],
  ["M7", 274.052, 37.800],
  ["M7", 284.852, 37.800],
  ["M7", 295.652, 37.800],
  ["M7", 306.452, 37.800],
  ["M7", 317.252, 37.800],
  ["M7", 328.052, 37.800],
  ["M7", 338.852, 37.800],
  ["M7", 349.652, 37.800],
  ["M7", 4.052, 59.400],
  ["M7", 14.852, 59.400],
  ["M7", 25.652, 59.400],
  ["M7", 36.452, 59.400],
  ["M7", 47.252, 59.400],
  ["M7", 58.052, 59.400],
  ["M7", 68.852, 59.400],
  ["M7", 79.652, 59.400],
  ["M7", 90.452, 59.400],
  ["M7", 101.252, 59.400],
  ["M7", 112.052, 59.400],
  ["M7", 122.852, 59.400],
  ["M7", 133.652, 59.400],
  ["M7", 144.452, 59.400],
  ["M7", 155.252, 59.400],
  ["M7", 166.052, 59.400],
  ["M7", 176.852, 59.400],
  ["M7", 187.652, 59.400],
  ["M7", 198.452, 59.400],
  ["M7", 209.252, 59.400],
  ["M7", 220.052, 59.400],
  ["M7", 230.852, 59.400],
  ["M7", 241.652, 59.400],
  ["M7", 252.452, 59.400],
  ["M7", 263.252, 59.400],
  ["M7", 274.052, 59.400],
  ["M7", 284.852, 59.400],
  ["M7", 295.652, 59.400],
  ["M7", 306.452, 59.400],
  ["M7", 317.252, 59.400],
  ["M7", 328.052, 59.400],
  ["M7", 338.852, 59.400],
  ["M7", 349.652, 59.400],
  ["M7", 4.052, 81.000],
  ["M7", 14.852, 81.000],
  ["M7", 25.652, 81.000],
  ["M7", 36.452, 81.000],
  ["M7", 47.252, 81.000],
  ["M7", 58.052, 81.000],
  ["M7", 68.852, 81.000],
  ["M7", 79.652, 81.000],
  ["M7", 90.452, 81.000],
  ["M7", 101.252, 81.000],
  ["M7", 112.052, 81.000],
  ["M7", 122.852, 81.000],
  ["M7", 133.652, 81.000],
  ["M7", 144.452, 81.000],
  ["M7", 155.252, 81.000],
  ["M7", 166.052, 81.000],
  ["M7", 176.852, 81.000],
  ["M7", 187.652, 81.000],
  ["M7", 198.452, 81.000],
  ["M7", 209.252, 81.000],
  ["M7", 220.052, 81.000],
  ["M7", 230.852, 81.000],
  ["M7", 241.652, 81.000],
  ["M7", 252.452, 81.000],
  ["M7", 263.252, 81.000],
  ["M7", 274.052, 81.000],
  ["M7", 284.852, 81.000],
  ["M7", 295.652, 81.000],
  ["M7", 306.452, 81.000],
  ["M7", 317.252, 81.000],
  ["M7", 328.052, 81.000],
  ["M7", 338.852, 81.000],
  ["M7", 349.652, 81.000],
  ["M7", 4.052, 102.600],
  ["M7", 14.852, 102.600],
  ["M7", 25.652, 102.600],
  ["M7", 36.452, 102.600],
  ["M7", 47.252, 102.600],
  ["M7", 58.052, 102.600],
  ["M7", 68.852, 102.600],
  ["M7", 79.652, 102.600],
  ["M7", 90.452, 102.600],
  ["M7", 101.252, 102.600],
  ["M7", 112.052, 102.600],
  ["M7", 122.852, 102.600],
  ["M7", 133.652, 102.600],
  ["M7", 144.452, 102.600],
  ["M7", 155.252, 102.600],
  ["M7", 166.052, 102.600],
  ["M7", 176.852, 102.600],
  ["M7", 187.652, 102.600],
  ["M7", 198.452, 102.600],
  ["M7", 209.252, 102.600],
  ["M7", 220.052, 102.600],
  ["M7", 230.852, 102.600],
  ["M7", 241.652, 102.600],
  ["M7", 252.452, 102.600],
  ["M7", 263.252, 102.600],
  ["M7", 274.052, 102.600],
  ["M7", 284.852, 102.600],
  ["M7", 295.652, 102.600],
  ["M7", 306.452, 102.600],
  ["M7", 317.252, 102.600],
  ["M7", 328.052, 102.600],
  ["M7", 338.852, 102.600],
  ["M7", 349.652, 102.600],
  ["M7", 4.052, 124.200],
  ["M7", 14.852, 124.200],
  ["M7", 25.652, 124.200],
  ["M7", 36.452, 124.200],
  ["M7", 47.252, 124.200],
  ["M7", 58.052, 124.200],
  ["M7", 68.852, 124.200],
  ["M7", 79.652, 124.200],
  ["M7", 90.452, 124.200],
  ["M7", 101.252, 124.200],
  ["M7", 112.052, 124.200],
  ["M7", 122.852, 124.200],
  ["M7", 133.652, 124.200],
  ["M7", 144.452, 124.200],
  ["M7", 155.252, 124.200],
  ["M7", 166.052, 124.200],
  ["M7", 176.852, 124.200],
  ["M7", 187.652, 124.200],
  ["M7", 198.452, 124.200],
  ["M7", 209.252, 124.200],
  ["M7", 220.052, 124.200],
  ["M7", 230.852, 124.200],
  ["M7", 241.652, 124.200],
  ["M7", 252.452, 124.200],
  ["M7", 263.252, 124.200],
  ["M7", 274.052, 124.200],
  ["M7", 284.852, 124.200],
  ["M7", 295.652, 124.200],
  ["M7", 306.452, 124.200],
  ["M7", 317.252, 124.200],
  ["M7", 328.052, 124.200],
  ["M7", 338.852, 124.200],
  ["M7", 349.652, 124.200],
  ["M7", 4.052, 145.800],
  ["M7", 14.852, 145.800],
  ["M7", 25.652, 145.800],
  ["M7", 36.452, 145.800],
  ["M7", 47.252, 145.800],
  ["M7", 58.052, 145.800],
  ["M7", 68.852, 145.800],
  ["M7", 79.652, 145.800],
  ["M7", 90.452, 145.800],
  ["M7", 101.252, 145.800],
  ["M7", 112.052, 145.800],
  ["M7", 122.852, 145.800],
  ["M7", 133.652, 145.800],
  ["M7", 144.452, 145.800],
  ["M7", 155.252, 145.800],
  ["M7", 166.052, 145.800],
  ["M7", 176.852, 145.800],
  ["M7", 187.652, 145.800],
  ["M7", 198.452, 145.800],
  ["M7", 209.252, 145.800],
  ["M7", 220.052, 145.800],
  ["M7", 230.852, 145.800],
  ["M7", 241.652, 145.800],
  ["M7", 252.452, 145.800],
  ["M7", 263.252, 145.800],
  ["M7", 274.052, 145.800],
  ["M7", 284.852, 145.800],
  ["M7", 295.652, 145.800],
  ["M7", 306.452, 145.800],
  ["M7", 317.252, 145.800],
  ["M7", 328.052, 145.800],
  ["M7", 338.852, 145.800],
  ["M7", 349.652, 145.800],
  ["M7", 4.052, 167.400],
  ["M7", 14.852, 167.400],
  ["M7", 25.652, 167.400],
  ["M7", 36.452, 167.400],
  ["M7", 47.252, 167.400],
  ["M7", 58.052, 167.400],
  ["M7", 68.852, 167.400],
  ["M7", 79.652, 167.400],
  ["M7", 90.452, 167.400],
  ["M7", 101.252, 167.400],
  ["M7", 112.052, 167.400],
  ["M7", 122.852, 167.400],
  ["M7", 133.652, 167.400],
  ["M7", 144.452, 167.400],
  ["M7", 155.252, 167.400],
  ["M7", 166.052, 167.400],
  ["M7", 176.852, 167.400],
  ["M7", 187.652, 167.400],
  ["M7", 198.452, 167.400],
  ["M7", 209.252, 167.400],
  ["M7", 220.052, 167.400],
  ["M7", 230.852, 167.400],
  ["M7", 241.652, 167.400],
  ["M7", 252.452, 167.400],
  ["M7", 263.252, 167.400],
  ["M7", 274.052, 167.400],
  ["M7", 284.852, 167.400],
  ["M7", 295.652, 167.400],
  ["M7", 306.452, 167.400],
  ["M7", 317.252, 167.400],
  ["M7", 328.052, 167.400],
  ["M7", 338.852, 167.400],
  ["M7", 349.652, 167.400],
  ["M7", 4.052, 189.000],
  ["M7", 14.852, 189.000],
  ["M7", 25.652, 189.000],
  ["M7", 36.452, 189.000],
  ["M7", 47.252, 189.000],
  ["M7", 58.052, 189.000],
  ["M7", 68.852, 189.000],
  ["M7", 79.652, 189.000],
  ["M7", 90.452, 189.000],
  ["M7", 101.252, 189.000],
  ["M7", 112.052, 189.000],
  ["M7", 122.852, 189.000],
  ["M7", 133.652, 189.000],
  ["M7", 144.452, 189.000],
  ["M7", 155.252, 189.000],
  ["M7", 166.052, 189.000],
  ["M7", 176.852, 189.000],
  ["M7", 187.652, 189.000],
  ["M7", 198.452, 189.000],
  ["M7", 209.252, 189.000],
  ["M7", 220.052, 189.000],
  ["M7", 230.852, 189.000],
  ["M7", 241.652, 189.000],
  ["M7", 252.452, 189.000],
  ["M7", 263.252, 189.000],
  ["M7", 274.052, 189.000],
  ["M7", 284.852, 189.000],
  ["M7", 295.652, 189.000],
  ["M7", 306.452, 189.000],
  ["M7", 317.252, 189.000],
  ["M7", 328.052, 189.000],
  ["M7", 338.852, 189.000],
  ["M7", 349.652, 189.000],
  ["M7", 4.052, 210.600],
  ["M7", 14.852, 210.600],
  ["M7", 25.652, 210.600],
  ["M7", 36.452, 210.600],
  ["M7", 47.252, 210.600],
  ["M7", 58.052, 210.600],
  ["M7", 68.852, 210.600],
  ["M7", 79.652, 210.600],
  ["M7", 90.452, 210.600],
  ["M7", 101.252, 210.600],
  ["M7", 112.052, 210.600],
  ["M7", 122.852, 210.600],
  ["M7", 133.652, 210.600],
  ["M7", 144.452, 210.600],
  ["M7", 155.252, 210.600],
  ["M7", 166.052, 210.600],
  ["M7", 176.852, 210.600],
  ["M7", 187.652, 210.600],
  ["M7", 198.452, 210.600],
  ["M7", 209.252, 210.600],
  ["M7", 220.052, 210.600],
  ["M7", 230.852, 210.600],
  ["M7", 241.652, 210.600],
  ["M7", 252.452, 210.600],
  ["M7", 263.252, 210.600],
  ["M7", 274.052, 210.600],
  ["M7", 284.852, 210.600],
  ["M7", 295.652, 210.600],
  ["M7", 306.452, 210.600],
  ["M7", 317.252, 210.600],
  ["M7", 328.052, 210.600],
  ["M7", 338.852, 210.600],
  ["M7", 349.652, 210.600],
]
# END OF FEED POINTS
