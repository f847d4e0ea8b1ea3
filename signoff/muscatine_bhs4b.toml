include = "signoff/muscatine_bhs4b.limits.toml"
design = "designs/muscatine_bhs4b.json"

# the layout to judge; -D layout=DIR judges a saved copy
[vars]
layout = "build/muscatine_bhs4b/pnr"

[files]
synth = "build/muscatine_bhs4b/synth/muscatine_bhs.v"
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
from = ["g_beam[*].u_fifo.g_sample_word[*].sample_word", "g_beam[*].u_fifo.g_tag_word[*].tag_word"]
reason = "a sample word is read only below the synchronized write pointer, and a tag word only with its start of block, which that pointer covers, so each is stable while the read side takes it"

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

# feed points at both ends of every met5 strap on the die's west and east sides, written by
# scripts/power_sources.py from build/muscatine_bhs4b/pnr/1_floorplan.def
[power]
# VPWR: 70 straps, 140 points
sources.VPWR = [
    ["met5", 11.720, 31.280], ["met5", 2882.140, 31.280],
    ["met5", 11.720, 58.480], ["met5", 2882.140, 58.480],
    ["met5", 11.720, 85.680], ["met5", 2882.140, 85.680],
    ["met5", 11.720, 112.880], ["met5", 2882.140, 112.880],
    ["met5", 11.720, 140.080], ["met5", 2882.140, 140.080],
    ["met5", 11.720, 167.280], ["met5", 2882.140, 167.280],
    ["met5", 11.720, 194.480], ["met5", 2882.140, 194.480],
    ["met5", 11.720, 221.680], ["met5", 2882.140, 221.680],
    ["met5", 11.720, 248.880], ["met5", 2882.140, 248.880],
    ["met5", 11.720, 276.080], ["met5", 2882.140, 276.080],
    ["met5", 11.720, 303.280], ["met5", 2882.140, 303.280],
    ["met5", 11.720, 330.480], ["met5", 2882.140, 330.480],
    ["met5", 11.720, 357.680], ["met5", 2882.140, 357.680],
    ["met5", 11.720, 384.880], ["met5", 2882.140, 384.880],
    ["met5", 11.720, 412.080], ["met5", 2882.140, 412.080],
    ["met5", 11.720, 439.280], ["met5", 2882.140, 439.280],
    ["met5", 11.720, 466.480], ["met5", 2882.140, 466.480],
    ["met5", 11.720, 493.680], ["met5", 2882.140, 493.680],
    ["met5", 11.720, 520.880], ["met5", 2882.140, 520.880],
    ["met5", 11.720, 548.080], ["met5", 2882.140, 548.080],
    ["met5", 11.720, 575.280], ["met5", 2882.140, 575.280],
    ["met5", 11.720, 602.480], ["met5", 2882.140, 602.480],
    ["met5", 11.720, 629.680], ["met5", 2882.140, 629.680],
    ["met5", 11.720, 656.880], ["met5", 2882.140, 656.880],
    ["met5", 11.720, 684.080], ["met5", 2882.140, 684.080],
    ["met5", 11.720, 711.280], ["met5", 2882.140, 711.280],
    ["met5", 11.720, 738.480], ["met5", 2882.140, 738.480],
    ["met5", 11.720, 765.680], ["met5", 2882.140, 765.680],
    ["met5", 11.720, 792.880], ["met5", 2882.140, 792.880],
    ["met5", 11.720, 820.080], ["met5", 2882.140, 820.080],
    ["met5", 11.720, 847.280], ["met5", 2882.140, 847.280],
    ["met5", 11.720, 874.480], ["met5", 2882.140, 874.480],
    ["met5", 11.720, 901.680], ["met5", 2882.140, 901.680],
    ["met5", 11.720, 928.880], ["met5", 2882.140, 928.880],
    ["met5", 11.720, 956.080], ["met5", 2882.140, 956.080],
    ["met5", 11.720, 983.280], ["met5", 2882.140, 983.280],
    ["met5", 11.720, 1010.480], ["met5", 2882.140, 1010.480],
    ["met5", 11.720, 1037.680], ["met5", 2882.140, 1037.680],
    ["met5", 11.720, 1064.880], ["met5", 2882.140, 1064.880],
    ["met5", 11.720, 1092.080], ["met5", 2882.140, 1092.080],
    ["met5", 11.720, 1119.280], ["met5", 2882.140, 1119.280],
    ["met5", 11.720, 1146.480], ["met5", 2882.140, 1146.480],
    ["met5", 11.720, 1173.680], ["met5", 2882.140, 1173.680],
    ["met5", 11.720, 1200.880], ["met5", 2882.140, 1200.880],
    ["met5", 11.720, 1228.080], ["met5", 2882.140, 1228.080],
    ["met5", 11.720, 1255.280], ["met5", 2882.140, 1255.280],
    ["met5", 11.720, 1282.480], ["met5", 2882.140, 1282.480],
    ["met5", 11.720, 1309.680], ["met5", 2882.140, 1309.680],
    ["met5", 11.720, 1336.880], ["met5", 2882.140, 1336.880],
    ["met5", 11.720, 1364.080], ["met5", 2882.140, 1364.080],
    ["met5", 11.720, 1391.280], ["met5", 2882.140, 1391.280],
    ["met5", 11.720, 1418.480], ["met5", 2882.140, 1418.480],
    ["met5", 11.720, 1445.680], ["met5", 2882.140, 1445.680],
    ["met5", 11.720, 1472.880], ["met5", 2882.140, 1472.880],
    ["met5", 11.720, 1500.080], ["met5", 2882.140, 1500.080],
    ["met5", 11.720, 1527.280], ["met5", 2882.140, 1527.280],
    ["met5", 11.720, 1554.480], ["met5", 2882.140, 1554.480],
    ["met5", 11.720, 1581.680], ["met5", 2882.140, 1581.680],
    ["met5", 11.720, 1608.880], ["met5", 2882.140, 1608.880],
    ["met5", 11.720, 1636.080], ["met5", 2882.140, 1636.080],
    ["met5", 11.720, 1663.280], ["met5", 2882.140, 1663.280],
    ["met5", 11.720, 1690.480], ["met5", 2882.140, 1690.480],
    ["met5", 11.720, 1717.680], ["met5", 2882.140, 1717.680],
    ["met5", 11.720, 1744.880], ["met5", 2882.140, 1744.880],
    ["met5", 11.720, 1772.080], ["met5", 2882.140, 1772.080],
    ["met5", 11.720, 1799.280], ["met5", 2882.140, 1799.280],
    ["met5", 11.720, 1826.480], ["met5", 2882.140, 1826.480],
    ["met5", 11.720, 1853.680], ["met5", 2882.140, 1853.680],
    ["met5", 11.720, 1880.880], ["met5", 2882.140, 1880.880],
    ["met5", 11.720, 1908.080], ["met5", 2882.140, 1908.080],
]
# VGND: 71 straps, 142 points
sources.VGND = [
    ["met5", 11.720, 17.680], ["met5", 2882.140, 17.680],
    ["met5", 11.720, 44.880], ["met5", 2882.140, 44.880],
    ["met5", 11.720, 72.080], ["met5", 2882.140, 72.080],
    ["met5", 11.720, 99.280], ["met5", 2882.140, 99.280],
    ["met5", 11.720, 126.480], ["met5", 2882.140, 126.480],
    ["met5", 11.720, 153.680], ["met5", 2882.140, 153.680],
    ["met5", 11.720, 180.880], ["met5", 2882.140, 180.880],
    ["met5", 11.720, 208.080], ["met5", 2882.140, 208.080],
    ["met5", 11.720, 235.280], ["met5", 2882.140, 235.280],
    ["met5", 11.720, 262.480], ["met5", 2882.140, 262.480],
    ["met5", 11.720, 289.680], ["met5", 2882.140, 289.680],
    ["met5", 11.720, 316.880], ["met5", 2882.140, 316.880],
    ["met5", 11.720, 344.080], ["met5", 2882.140, 344.080],
    ["met5", 11.720, 371.280], ["met5", 2882.140, 371.280],
    ["met5", 11.720, 398.480], ["met5", 2882.140, 398.480],
    ["met5", 11.720, 425.680], ["met5", 2882.140, 425.680],
    ["met5", 11.720, 452.880], ["met5", 2882.140, 452.880],
    ["met5", 11.720, 480.080], ["met5", 2882.140, 480.080],
    ["met5", 11.720, 507.280], ["met5", 2882.140, 507.280],
    ["met5", 11.720, 534.480], ["met5", 2882.140, 534.480],
    ["met5", 11.720, 561.680], ["met5", 2882.140, 561.680],
    ["met5", 11.720, 588.880], ["met5", 2882.140, 588.880],
    ["met5", 11.720, 616.080], ["met5", 2882.140, 616.080],
    ["met5", 11.720, 643.280], ["met5", 2882.140, 643.280],
    ["met5", 11.720, 670.480], ["met5", 2882.140, 670.480],
    ["met5", 11.720, 697.680], ["met5", 2882.140, 697.680],
    ["met5", 11.720, 724.880], ["met5", 2882.140, 724.880],
    ["met5", 11.720, 752.080], ["met5", 2882.140, 752.080],
    ["met5", 11.720, 779.280], ["met5", 2882.140, 779.280],
    ["met5", 11.720, 806.480], ["met5", 2882.140, 806.480],
    ["met5", 11.720, 833.680], ["met5", 2882.140, 833.680],
    ["met5", 11.720, 860.880], ["met5", 2882.140, 860.880],
    ["met5", 11.720, 888.080], ["met5", 2882.140, 888.080],
    ["met5", 11.720, 915.280], ["met5", 2882.140, 915.280],
    ["met5", 11.720, 942.480], ["met5", 2882.140, 942.480],
    ["met5", 11.720, 969.680], ["met5", 2882.140, 969.680],
    ["met5", 11.720, 996.880], ["met5", 2882.140, 996.880],
    ["met5", 11.720, 1024.080], ["met5", 2882.140, 1024.080],
    ["met5", 11.720, 1051.280], ["met5", 2882.140, 1051.280],
    ["met5", 11.720, 1078.480], ["met5", 2882.140, 1078.480],
    ["met5", 11.720, 1105.680], ["met5", 2882.140, 1105.680],
    ["met5", 11.720, 1132.880], ["met5", 2882.140, 1132.880],
    ["met5", 11.720, 1160.080], ["met5", 2882.140, 1160.080],
    ["met5", 11.720, 1187.280], ["met5", 2882.140, 1187.280],
    ["met5", 11.720, 1214.480], ["met5", 2882.140, 1214.480],
    ["met5", 11.720, 1241.680], ["met5", 2882.140, 1241.680],
    ["met5", 11.720, 1268.880], ["met5", 2882.140, 1268.880],
    ["met5", 11.720, 1296.080], ["met5", 2882.140, 1296.080],
    ["met5", 11.720, 1323.280], ["met5", 2882.140, 1323.280],
    ["met5", 11.720, 1350.480], ["met5", 2882.140, 1350.480],
    ["met5", 11.720, 1377.680], ["met5", 2882.140, 1377.680],
    ["met5", 11.720, 1404.880], ["met5", 2882.140, 1404.880],
    ["met5", 11.720, 1432.080], ["met5", 2882.140, 1432.080],
    ["met5", 11.720, 1459.280], ["met5", 2882.140, 1459.280],
    ["met5", 11.720, 1486.480], ["met5", 2882.140, 1486.480],
    ["met5", 11.720, 1513.680], ["met5", 2882.140, 1513.680],
    ["met5", 11.720, 1540.880], ["met5", 2882.140, 1540.880],
    ["met5", 11.720, 1568.080], ["met5", 2882.140, 1568.080],
    ["met5", 11.720, 1595.280], ["met5", 2882.140, 1595.280],
    ["met5", 11.720, 1622.480], ["met5", 2882.140, 1622.480],
    ["met5", 11.720, 1649.680], ["met5", 2882.140, 1649.680],
    ["met5", 11.720, 1676.880], ["met5", 2882.140, 1676.880],
    ["met5", 11.720, 1704.080], ["met5", 2882.140, 1704.080],
    ["met5", 11.720, 1731.280], ["met5", 2882.140, 1731.280],
    ["met5", 11.720, 1758.480], ["met5", 2882.140, 1758.480],
    ["met5", 11.720, 1785.680], ["met5", 2882.140, 1785.680],
    ["met5", 11.720, 1812.880], ["met5", 2882.140, 1812.880],
    ["met5", 11.720, 1840.080], ["met5", 2882.140, 1840.080],
    ["met5", 11.720, 1867.280], ["met5", 2882.140, 1867.280],
    ["met5", 11.720, 1894.480], ["met5", 2882.140, 1894.480],
    ["met5", 11.720, 1921.680], ["met5", 2882.140, 1921.680],
]
