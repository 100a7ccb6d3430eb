# QR node derivative with sixteen tiles, with the tiles and SRAMs as macros
kind = "block"
kit = "asap7"
cells = 66000

[limits]
ir_drop_pct = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["chain_in_*", "chain_out_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# deasserted synchronously to hclk, timed as an address-phase input
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 0.900]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one subcarrier per 600 cycles in each of the sixteen tiles (40 MHz carrier)
[[goal]]
figure = "bench_cycles_per_subcarrier"
max = 37.5

# bounding box of the L outline: sixteen tiles at 68% (10,130 um2 each), the
# node's own cells at 68% (16,900 um2), 13 macros (20,230 um2), 12 um channels
# around tiles and macros (56,000 um2), all over three quarters of the box for
# the notch (340,300 um2), and 11% for packing rectangles into the L
[[goal]]
figure = "die_area_um2"
max = 378000
