# Matrix engine sign-off settings shared by the first close and the ECO

# Supply feed points on the M9 pins, where a parent grid of horizontal straps at a 40 um
# pitch crosses each pin. The pins lie on a 10 um pitch from x = 9.66 (VDD) and 14.66 (VSS),
# so these points are on the pins for every matrix count.
[power]
sources.VDD = [
  ["M9", 9.66, 10.0], ["M9", 9.66, 50.0], ["M9", 9.66, 90.0], ["M9", 9.66, 130.0], ["M9", 9.66, 170.0],
  ["M9", 19.66, 10.0], ["M9", 19.66, 50.0], ["M9", 19.66, 90.0], ["M9", 19.66, 130.0], ["M9", 19.66, 170.0],
  ["M9", 29.66, 10.0], ["M9", 29.66, 50.0], ["M9", 29.66, 90.0], ["M9", 29.66, 130.0], ["M9", 29.66, 170.0],
  ["M9", 39.66, 10.0], ["M9", 39.66, 50.0], ["M9", 39.66, 90.0], ["M9", 39.66, 130.0], ["M9", 39.66, 170.0],
  ["M9", 49.66, 10.0], ["M9", 49.66, 50.0], ["M9", 49.66, 90.0], ["M9", 49.66, 130.0], ["M9", 49.66, 170.0],
  ["M9", 59.66, 10.0], ["M9", 59.66, 50.0], ["M9", 59.66, 90.0], ["M9", 59.66, 130.0], ["M9", 59.66, 170.0],
  ["M9", 69.66, 10.0], ["M9", 69.66, 50.0], ["M9", 69.66, 90.0], ["M9", 69.66, 130.0], ["M9", 69.66, 170.0],
  ["M9", 79.66, 10.0], ["M9", 79.66, 50.0], ["M9", 79.66, 90.0], ["M9", 79.66, 130.0], ["M9", 79.66, 170.0],
  ["M9", 89.66, 10.0], ["M9", 89.66, 50.0], ["M9", 89.66, 90.0], ["M9", 89.66, 130.0], ["M9", 89.66, 170.0],
  ["M9", 99.66, 10.0], ["M9", 99.66, 50.0], ["M9", 99.66, 90.0], ["M9", 99.66, 130.0], ["M9", 99.66, 170.0],
  ["M9", 109.66, 10.0], ["M9", 109.66, 50.0], ["M9", 109.66, 90.0], ["M9", 109.66, 130.0], ["M9", 109.66, 170.0],
  ["M9", 119.66, 10.0], ["M9", 119.66, 50.0], ["M9", 119.66, 90.0], ["M9", 119.66, 130.0], ["M9", 119.66, 170.0],
  ["M9", 129.66, 10.0], ["M9", 129.66, 50.0], ["M9", 129.66, 90.0], ["M9", 129.66, 130.0], ["M9", 129.66, 170.0],
  ["M9", 139.66, 10.0], ["M9", 139.66, 50.0], ["M9", 139.66, 90.0], ["M9", 139.66, 130.0], ["M9", 139.66, 170.0],
  ["M9", 149.66, 10.0], ["M9", 149.66, 50.0], ["M9", 149.66, 90.0], ["M9", 149.66, 130.0], ["M9", 149.66, 170.0],
  ["M9", 159.66, 10.0], ["M9", 159.66, 50.0], ["M9", 159.66, 90.0], ["M9", 159.66, 130.0], ["M9", 159.66, 170.0],
  ["M9", 169.66, 10.0], ["M9", 169.66, 50.0], ["M9", 169.66, 90.0], ["M9", 169.66, 130.0], ["M9", 169.66, 170.0],
  ["M9", 179.66, 10.0], ["M9", 179.66, 50.0], ["M9", 179.66, 90.0], ["M9", 179.66, 130.0], ["M9", 179.66, 170.0],
  ["M9", 189.66, 10.0], ["M9", 189.66, 50.0], ["M9", 189.66, 90.0], ["M9", 189.66, 130.0], ["M9", 189.66, 170.0],
  ["M9", 199.66, 10.0], ["M9", 199.66, 50.0], ["M9", 199.66, 90.0], ["M9", 199.66, 130.0], ["M9", 199.66, 170.0],
  ["M9", 209.66, 10.0], ["M9", 209.66, 50.0], ["M9", 209.66, 90.0], ["M9", 209.66, 130.0], ["M9", 209.66, 170.0],
  ["M9", 219.66, 10.0], ["M9", 219.66, 50.0], ["M9", 219.66, 90.0], ["M9", 219.66, 130.0], ["M9", 219.66, 170.0],
  ["M9", 229.66, 10.0], ["M9", 229.66, 50.0], ["M9", 229.66, 90.0], ["M9", 229.66, 130.0], ["M9", 229.66, 170.0],
  ["M9", 239.66, 10.0], ["M9", 239.66, 50.0], ["M9", 239.66, 90.0], ["M9", 239.66, 130.0], ["M9", 239.66, 170.0],
  ["M9", 249.66, 10.0], ["M9", 249.66, 50.0], ["M9", 249.66, 90.0], ["M9", 249.66, 130.0], ["M9", 249.66, 170.0]
]
sources.VSS = [
  ["M9", 14.66, 10.0], ["M9", 14.66, 50.0], ["M9", 14.66, 90.0], ["M9", 14.66, 130.0], ["M9", 14.66, 170.0],
  ["M9", 24.66, 10.0], ["M9", 24.66, 50.0], ["M9", 24.66, 90.0], ["M9", 24.66, 130.0], ["M9", 24.66, 170.0],
  ["M9", 34.66, 10.0], ["M9", 34.66, 50.0], ["M9", 34.66, 90.0], ["M9", 34.66, 130.0], ["M9", 34.66, 170.0],
  ["M9", 44.66, 10.0], ["M9", 44.66, 50.0], ["M9", 44.66, 90.0], ["M9", 44.66, 130.0], ["M9", 44.66, 170.0],
  ["M9", 54.66, 10.0], ["M9", 54.66, 50.0], ["M9", 54.66, 90.0], ["M9", 54.66, 130.0], ["M9", 54.66, 170.0],
  ["M9", 64.66, 10.0], ["M9", 64.66, 50.0], ["M9", 64.66, 90.0], ["M9", 64.66, 130.0], ["M9", 64.66, 170.0],
  ["M9", 74.66, 10.0], ["M9", 74.66, 50.0], ["M9", 74.66, 90.0], ["M9", 74.66, 130.0], ["M9", 74.66, 170.0],
  ["M9", 84.66, 10.0], ["M9", 84.66, 50.0], ["M9", 84.66, 90.0], ["M9", 84.66, 130.0], ["M9", 84.66, 170.0],
  ["M9", 94.66, 10.0], ["M9", 94.66, 50.0], ["M9", 94.66, 90.0], ["M9", 94.66, 130.0], ["M9", 94.66, 170.0],
  ["M9", 104.66, 10.0], ["M9", 104.66, 50.0], ["M9", 104.66, 90.0], ["M9", 104.66, 130.0], ["M9", 104.66, 170.0],
  ["M9", 114.66, 10.0], ["M9", 114.66, 50.0], ["M9", 114.66, 90.0], ["M9", 114.66, 130.0], ["M9", 114.66, 170.0],
  ["M9", 124.66, 10.0], ["M9", 124.66, 50.0], ["M9", 124.66, 90.0], ["M9", 124.66, 130.0], ["M9", 124.66, 170.0],
  ["M9", 134.66, 10.0], ["M9", 134.66, 50.0], ["M9", 134.66, 90.0], ["M9", 134.66, 130.0], ["M9", 134.66, 170.0],
  ["M9", 144.66, 10.0], ["M9", 144.66, 50.0], ["M9", 144.66, 90.0], ["M9", 144.66, 130.0], ["M9", 144.66, 170.0],
  ["M9", 154.66, 10.0], ["M9", 154.66, 50.0], ["M9", 154.66, 90.0], ["M9", 154.66, 130.0], ["M9", 154.66, 170.0],
  ["M9", 164.66, 10.0], ["M9", 164.66, 50.0], ["M9", 164.66, 90.0], ["M9", 164.66, 130.0], ["M9", 164.66, 170.0],
  ["M9", 174.66, 10.0], ["M9", 174.66, 50.0], ["M9", 174.66, 90.0], ["M9", 174.66, 130.0], ["M9", 174.66, 170.0],
  ["M9", 184.66, 10.0], ["M9", 184.66, 50.0], ["M9", 184.66, 90.0], ["M9", 184.66, 130.0], ["M9", 184.66, 170.0],
  ["M9", 194.66, 10.0], ["M9", 194.66, 50.0], ["M9", 194.66, 90.0], ["M9", 194.66, 130.0], ["M9", 194.66, 170.0],
  ["M9", 204.66, 10.0], ["M9", 204.66, 50.0], ["M9", 204.66, 90.0], ["M9", 204.66, 130.0], ["M9", 204.66, 170.0],
  ["M9", 214.66, 10.0], ["M9", 214.66, 50.0], ["M9", 214.66, 90.0], ["M9", 214.66, 130.0], ["M9", 214.66, 170.0],
  ["M9", 224.66, 10.0], ["M9", 224.66, 50.0], ["M9", 224.66, 90.0], ["M9", 224.66, 130.0], ["M9", 224.66, 170.0],
  ["M9", 234.66, 10.0], ["M9", 234.66, 50.0], ["M9", 234.66, 90.0], ["M9", 234.66, 130.0], ["M9", 234.66, 170.0],
  ["M9", 244.66, 10.0], ["M9", 244.66, 50.0], ["M9", 244.66, 90.0], ["M9", 244.66, 130.0], ["M9", 244.66, 170.0],
  ["M9", 254.66, 10.0], ["M9", 254.66, 50.0], ["M9", 254.66, 90.0], ["M9", 254.66, 130.0], ["M9", 254.66, 170.0]
]

# The block's share of the 3% drop per rail, because the parent's grid from the bumps to these
# feed points adds its own drop and keeps the other 1.5%
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/mxe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxe_shift.sdc"]

# Reference and coefficient buffers
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/mxe_sram_watch.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/mxe_sram_watch.sv", "tb/models/fakeram_256x128.sv"]

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the RTL ties scan_out low"

# Ports that the final netlist leaves unread
[[allow]]
what = "unread_input"
names = ["op_data[0]", "op_data[1]", "op_data[2]", "op_data[3]", "op_data[4]"]
reason = "the decoder ignores op_data bits 4 to 0 (Interface, Operations)"

# Resets, caught by a cleared flop and synchronized at both edges
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset clears only the first flop of its synchronizers, u_reset_sync on clk, u_ring_reset_sync on ring_clk and, for the main side of the handshakes, u_handshake_reset.u_input_sync on clk, and two more flops of that clock synchronize its assertion and release"

# In test mode scan_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode passes rst_n and ring_rst_n around the synchronizers and lets them clear all three flops, so that the tester drives the domain resets directly and holds them while it shifts"

# Request and acknowledge of the configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.ring_request", "u_cdc_config.main_acknowledge", "u_cdc_config.configured", "u_cdc_status.main_request", "u_cdc_status.ring_acknowledge"]
gated_by = ["u_handshake_reset.waiting"]
reason = "each handshake bit crosses through a two-flop mxe_sync synchronizer in the receiving domain; on clk the synchronizers of the handshake bits take the handshake reset as their synchronous clear, which the hold flop u_handshake_reset.waiting keeps asserted after a short ring reset until the ring domain has taken its own"

# Ring domain reset, the handshake reset of the main side
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.domain_n"]
reason = "the ring domain's synchronized reset crosses to clk through the two-flop mxe_sync synchronizer u_handshake_reset.u_domain_sync, which holds the main side of both handshakes in reset until the ring domain has left its own"

# Handshake data, held while the request is open
[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.ring_holding", "u_cdc_status.main_holding"]
reason = "the holding register loads only while its handshake is idle on both sides, and the receiver takes it on the synchronized request; only the ring reset clears the handshake, on the ring side and through u_handshake_reset on the main side, so neither side is left waiting on a state that the other has cleared"
