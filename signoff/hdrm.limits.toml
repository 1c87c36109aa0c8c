# Loei-HDRM sign-off limits, from the specification

kind = "block"
kit  = "ihp-sg13g2"

# planned size is 32,000 cells; ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# pixel clock, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# aggregator, adjacent on the west edge
[[timing.port]]
name     = "in_*"
modes    = ["func"]
input_ns = [0.0, 3.3]
driver   = "sg13g2_buf_4"
against  = "mean"

# formatter, adjacent on the east edge
[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 3.75]
load_ff   = 15
against   = "mean"

# tester ports during scan shift
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 15
against   = "mean"

# sustained output rate of the workload run, one lane (the lane count whose
# trial synthesis came nearest the planned 32,000 cells)
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 1.0

# outline fixed at RTL freeze: 1,990.08 x 1,326.78 um, 1.5:1 at 53% starting
# utilization of the one-lane scan-inserted netlist
[[goal]]
figure = "die_area_um2"
min    = 2640397.0
max    = 2640399.0
