# Matrix engine: limits from the specification
kind = "block"
kit = "asap7"

# Planned size: 50,000 placed cells, with room for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power assumed for the drop analysis
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 7.0

# Crossings between clk and ring_clk, and the asynchronous resets
[timing]
max_delay_ns = 1.0

# Main clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Operation port, sequencer adjacent
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Fill port, DMA across the die
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Coefficient port
[[timing.port]]
name = ["coef_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Cost port
[[timing.port]]
name = ["cost_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every other port, and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained rate: one row operation per cycle
[[goal]]
figure = "bench_row_ops_per_cycle"
min = 1.0

# Outline at RTL freeze: 268.92 x 179.28 um, 3:2 at 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 48100.0
max = 48300.0
