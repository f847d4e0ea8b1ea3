kind = "block"
kit = "sky130hd"
cells = 72000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
workload = "test=workload"
from_ns = 0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_chan"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.port]]
name = "beam_*"
modes = ["func"]
input_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "hop_strobe"
modes = ["func"]
input_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "sym_ready"
modes = ["func"]
input_ns = [0.0, 6.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "bench_block_cycles"
max = 66

[[goal]]
figure = "bench_throughput_msps"
min = 323

[[goal]]
figure = "die_area_um2"
max = 5613000

[[goal]]
figure = "power_mw"
max = 140
