# lct_tuner: limits from the specification (requirements, sections 2 to 5 and Targets)
kind = "block"
kit = "ihp-sg13g2"
cells = 220000                 # ceiling: twice the planned 110,000 placed cells

[limits]
ir_drop_pct = 2                # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk_div2"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_div4"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["tap_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west edge: ADC link on clk_core, 4.1 ns each way
[[timing.port]]
name = ["adc_data*", "adc_valid"]
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["adc_capture", "adc_atten*"]
modes = ["func"]
output_ns = [0.0, 4.1]

# east edge: tap bus on clk_div4
[[timing.port]]
name = ["tap_word*", "tap_load"]
modes = ["func"]
output_ns = [0.0, 10.0]

# south edge: APB and interrupt on pclk
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
output_ns = [0.0, 9.0]

# every port and mode: driver and load at the boundary
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: one correlation pass issues 512 x 44 / LANES cycles
[[goal]]
figure = "pass_efficiency"
value = "22528 / (bench_pass_cycles * bench_lanes)"
min = 0.98

# outline fixed at RTL freeze: 62% starting utilization of the frozen netlist, 1.4:1
[[goal]]
figure = "die_area_um2"
min = 4548000
max = 4548070
