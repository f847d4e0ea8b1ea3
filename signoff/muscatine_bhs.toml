include = "signoff/muscatine_bhs.limits.toml"
design = "designs/muscatine_bhs.json"

# the layout to judge; -D layout=DIR judges a saved copy
[vars]
layout = "build/muscatine_bhs/pnr"

[files]
synth = "build/muscatine_bhs/synth/muscatine_bhs.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the flow's run-time copies of the SRAM LEFs, which add an antenna gate area to every input pin
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# the testbench once more with the clock gate checks bound into the gate cells, since the design's own bench
# may not reach inside the design; the gates in reset show at no port
[[extra_bench]]
top = "muscatine_bhs_tb"
files = ["model/bhs_model_pkg.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
         "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/muscatine_bhs_tb.sv", "tb/bhs_clock_gate_checks.sv"]
plusargs = ["+test=workload", "+test=capacity", "+test=hops", "+test=cuts", "+test=ahb", "+test=contexts", "+test=stream",
            "+test=packets", "+test=requantizer", "+test=resets", "+test=reset_sweep",
            "+test=reset_random +verilator+rand+reset+2 +seed=3"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports without a budget in the specification: hresetn is timed like the AHB-Lite inputs, and the clocks and
# resets only get the common driver and load
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# scan ports in functional mode are timed at half a period of their chain's clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# in shift mode the tester drives and samples every data port on clk_scan
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM views limit address and mask pins to 0.04 ns, which no cell of the kit drives; the SDC's 0.75 ns holds them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

# clock domain crossings of the functional mode; shift mode runs every flop on clk_scan
[[crossing]]
scheme = "synchroniser"
from = ["g_beam[*].u_fifo.write_pointer", "g_beam[*].u_fifo.read_pointer", "g_beam[*].u_fifo.tag_write_pointer",
        "g_beam[*].u_fifo.tag_read_pointer", "g_beam[*].u_fifo.overflow_gray", "g_beam[*].u_fifo.flush_ack",
        "g_beam[*].u_fifo.flush_done", "u_ahb_bridge.request", "u_ahb_bridge.core_state", "u_core_reset_sync.sync"]
reason = "Gray-coded FIFO pointers and overflow count, the flush and bridge handshake flags and the core-domain reset flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_beam[*].u_fifo.sample_memory", "g_beam[*].u_fifo.tag_memory"]
reason = "a FIFO word is read only below the synchronized write pointer, so it is stable while the read side takes it"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.hold_address", "u_ahb_bridge.hold_wdata", "u_ahb_bridge.hold_write", "u_ahb_bridge.result_rdata",
        "u_ahb_bridge.result_error"]
reason = "held by one side while its request or answer is pending, and taken by the other side after the synchronized flag"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_chan_n"]
reason = "the raw resets enter only their reset synchronizers"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave decodes every beat alone and treats SEQ like NONSEQ, so the burst type, the protection bits and the low bit of HTRANS carry nothing it needs; AHB-Lite still gives them to every slave"
