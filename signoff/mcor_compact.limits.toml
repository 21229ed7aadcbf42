# MCOR compact derivative sign-off limits

kind = "block"
kit = "sky130hd"

# planned size; the size check allows 1.5 times this
cells = 38000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# functional clocks, setup uncertainty 3% of the period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.82
uncertainty_ns = [0.05, 0.385]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 20 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# input stream, DMA across the die
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# result stream, filter next door
[[timing.port]]
name = "m_res_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# SRAM power estimate
[power]
macro_mw = { "sky130_sram_1kbyte_1rw1r_32x256_8" = 5.0, "sky130_sram_2kbyte_1rw1r_32x512_8" = 5.0 }

# tile's last beat to its result, idle start
[[goal]]
figure = "bench_latency_cycles"
max = 7000

# compact outline: at most 4.5 mm2, 1.3:1 landscape
[[goal]]
figure = "die_area_um2"
max = 4500000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.28
max = 1.32
