kind = "block"
kit = "sky130hd"
cells = 72000

[[corner]]
name = "ss_100C_1v60_aged"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[[corner]]
name = "ff_n40C_1v95_aged"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.75

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_lite"
modes = ["func"]
period_ns = 25.6
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "fin_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "vrd_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "alt_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 11.5]
output_ns = [0.0, 11.5]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[goal]]
figure = "bench_frame_cycles"
max = 17

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 32

[[goal]]
figure = "bench_cross_pass_cycles"
max = 16

# Outline fixed at RTL freeze: die 2945.38 x 1980.16 um (45% starting
# utilization at 1.49:1).
[[goal]]
figure = "die_area_um2"
min = 5830000
max = 5835000
