include = "signoff/lionrock_spc.limits.toml"
design = "design.json"
patience = 4                        # a flat layout of about 66,000 cells
related_clocks = [["clk_core", "clk_lite"]]

[files]
synth = "build/lionrock_spc/synth.v"
odb = "build/lionrock_spc/final.odb"
gds = "build/lionrock_spc/final.gds"

# CORNERS
# The aged corners are the kit's Liberty with every cell delay table scaled
# by 1.06, written at build time by scripts/aged_liberty.tcl.
[[corner]]
name = "ss_100C_1v60_aged"
lib = "build/lionrock_spc/lib/sky130_fd_sc_hd__ss_100C_1v60_aged.lib"

[[corner]]
name = "ff_n40C_1v95_aged"
lib = "build/lionrock_spc/lib/sky130_fd_sc_hd__ff_n40C_1v95_aged.lib"

# MACROS
# Run-time copies of the kit's SRAM views, written by scripts/sram_views.tcl:
# input pins with a gate area in the LEF, and no 0.04 ns limit on the
# address and mask pins in the Liberty. The kit gives a typical view only.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/lionrock_spc/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "build/lionrock_spc/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lionrock_spc/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "build/lionrock_spc/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The kit's SRAM view limits these pins to 0.04 ns of transition, which no cell of the library can drive; the SDC's 0.75 ns applies to them."

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS
# The scan ports, and the functional ports while the chains shift. The
# functional budgets are the specification's, kept in the shift mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "fin_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "vrd_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "alt_*"
modes = ["shift"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 11.5]
output_ns = [0.0, 11.5]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops become scan flops after the floorplan and the chains are stitched by location after global placement."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "A lockup latch holds the last clk_core bit of a scan chain for half a cycle before the clk_lite flops."

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["vrd_data[15]"]
reason = "Bit 15 of the verdict word is reserved and always 0."

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "The slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0."

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "Register addresses are word addresses; bits 1:0 are ignored."

# MUTANTS
[[mutants.keep]]
module = "sky130_sram_1kbyte_1rw1r_32x256_8"
reason = "The kit's SRAM model gives read data after the falling edge through its delays, which Yosys drops."

[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "The kit's SRAM model gives read data after the falling edge through its delays, which Yosys drops."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_lite_n"]
modes = ["func"]
reason = "Asynchronous reset inputs, each synchronized on assertion and on release by a two-flop synchronizer in its own clock domain."

# POWER
# The block is fed at both ends of every met5 strap, on the west and east
# edges of the die. pdn.tcl writes these points to reports/power_sources.txt.
[power]
sources.VDD = [
    ["met5", 2.00, 1939.36], ["met5", 2943.38, 1939.36], ["met5", 2.00, 1912.16], ["met5", 2943.38, 1912.16],
    ["met5", 2.00, 1884.96], ["met5", 2943.38, 1884.96], ["met5", 2.00, 1857.76], ["met5", 2943.38, 1857.76],
    ["met5", 2.00, 1830.56], ["met5", 2943.38, 1830.56], ["met5", 2.00, 1803.36], ["met5", 2943.38, 1803.36],
    ["met5", 2.00, 1776.16], ["met5", 2943.38, 1776.16], ["met5", 2.00, 1748.96], ["met5", 2943.38, 1748.96],
    ["met5", 2.00, 1721.76], ["met5", 2943.38, 1721.76], ["met5", 2.00, 1694.56], ["met5", 2943.38, 1694.56],
    ["met5", 2.00, 1667.36], ["met5", 2943.38, 1667.36], ["met5", 2.00, 1640.16], ["met5", 2943.38, 1640.16],
    ["met5", 2.00, 1612.96], ["met5", 2943.38, 1612.96], ["met5", 2.00, 1585.76], ["met5", 2943.38, 1585.76],
    ["met5", 2.00, 1558.56], ["met5", 2943.38, 1558.56], ["met5", 2.00, 1531.36], ["met5", 2943.38, 1531.36],
    ["met5", 2.00, 1504.16], ["met5", 2943.38, 1504.16], ["met5", 2.00, 1476.96], ["met5", 2943.38, 1476.96],
    ["met5", 2.00, 1449.76], ["met5", 2943.38, 1449.76], ["met5", 2.00, 1422.56], ["met5", 2943.38, 1422.56],
    ["met5", 2.00, 1395.36], ["met5", 2943.38, 1395.36], ["met5", 2.00, 1368.16], ["met5", 2943.38, 1368.16],
    ["met5", 2.00, 1340.96], ["met5", 2943.38, 1340.96], ["met5", 2.00, 1313.76], ["met5", 2943.38, 1313.76],
    ["met5", 2.00, 1286.56], ["met5", 2943.38, 1286.56], ["met5", 2.00, 1259.36], ["met5", 2943.38, 1259.36],
    ["met5", 2.00, 1232.16], ["met5", 2943.38, 1232.16], ["met5", 2.00, 1204.96], ["met5", 2943.38, 1204.96],
    ["met5", 2.00, 1177.76], ["met5", 2943.38, 1177.76], ["met5", 2.00, 1150.56], ["met5", 2943.38, 1150.56],
    ["met5", 2.00, 1123.36], ["met5", 2943.38, 1123.36], ["met5", 2.00, 1096.16], ["met5", 2943.38, 1096.16],
    ["met5", 2.00, 1068.96], ["met5", 2943.38, 1068.96], ["met5", 2.00, 1041.76], ["met5", 2943.38, 1041.76],
    ["met5", 2.00, 1014.56], ["met5", 2943.38, 1014.56], ["met5", 2.00, 987.36], ["met5", 2943.38, 987.36],
    ["met5", 2.00, 960.16], ["met5", 2943.38, 960.16], ["met5", 2.00, 932.96], ["met5", 2943.38, 932.96],
    ["met5", 2.00, 905.76], ["met5", 2943.38, 905.76], ["met5", 2.00, 878.56], ["met5", 2943.38, 878.56],
    ["met5", 2.00, 851.36], ["met5", 2943.38, 851.36], ["met5", 2.00, 824.16], ["met5", 2943.38, 824.16],
    ["met5", 2.00, 796.96], ["met5", 2943.38, 796.96], ["met5", 2.00, 769.76], ["met5", 2943.38, 769.76],
    ["met5", 2.00, 742.56], ["met5", 2943.38, 742.56], ["met5", 2.00, 715.36], ["met5", 2943.38, 715.36],
    ["met5", 2.00, 688.16], ["met5", 2943.38, 688.16], ["met5", 2.00, 660.96], ["met5", 2943.38, 660.96],
    ["met5", 2.00, 633.76], ["met5", 2943.38, 633.76], ["met5", 2.00, 606.56], ["met5", 2943.38, 606.56],
    ["met5", 2.00, 579.36], ["met5", 2943.38, 579.36], ["met5", 2.00, 552.16], ["met5", 2943.38, 552.16],
    ["met5", 2.00, 524.96], ["met5", 2943.38, 524.96], ["met5", 2.00, 497.76], ["met5", 2943.38, 497.76],
    ["met5", 2.00, 470.56], ["met5", 2943.38, 470.56], ["met5", 2.00, 443.36], ["met5", 2943.38, 443.36],
    ["met5", 2.00, 416.16], ["met5", 2943.38, 416.16], ["met5", 2.00, 388.96], ["met5", 2943.38, 388.96],
    ["met5", 2.00, 361.76], ["met5", 2943.38, 361.76], ["met5", 2.00, 334.56], ["met5", 2943.38, 334.56],
    ["met5", 2.00, 307.36], ["met5", 2943.38, 307.36], ["met5", 2.00, 280.16], ["met5", 2943.38, 280.16],
    ["met5", 2.00, 252.96], ["met5", 2943.38, 252.96], ["met5", 2.00, 225.76], ["met5", 2943.38, 225.76],
    ["met5", 2.00, 198.56], ["met5", 2943.38, 198.56], ["met5", 2.00, 171.36], ["met5", 2943.38, 171.36],
    ["met5", 2.00, 144.16], ["met5", 2943.38, 144.16], ["met5", 2.00, 116.96], ["met5", 2943.38, 116.96],
    ["met5", 2.00, 89.76], ["met5", 2943.38, 89.76], ["met5", 2.00, 62.56], ["met5", 2943.38, 62.56],
    ["met5", 2.00, 35.36], ["met5", 2943.38, 35.36],
]
sources.VSS = [
    ["met5", 2.00, 1952.96], ["met5", 2943.38, 1952.96], ["met5", 2.00, 1925.76], ["met5", 2943.38, 1925.76],
    ["met5", 2.00, 1898.56], ["met5", 2943.38, 1898.56], ["met5", 2.00, 1871.36], ["met5", 2943.38, 1871.36],
    ["met5", 2.00, 1844.16], ["met5", 2943.38, 1844.16], ["met5", 2.00, 1816.96], ["met5", 2943.38, 1816.96],
    ["met5", 2.00, 1789.76], ["met5", 2943.38, 1789.76], ["met5", 2.00, 1762.56], ["met5", 2943.38, 1762.56],
    ["met5", 2.00, 1735.36], ["met5", 2943.38, 1735.36], ["met5", 2.00, 1708.16], ["met5", 2943.38, 1708.16],
    ["met5", 2.00, 1680.96], ["met5", 2943.38, 1680.96], ["met5", 2.00, 1653.76], ["met5", 2943.38, 1653.76],
    ["met5", 2.00, 1626.56], ["met5", 2943.38, 1626.56], ["met5", 2.00, 1599.36], ["met5", 2943.38, 1599.36],
    ["met5", 2.00, 1572.16], ["met5", 2943.38, 1572.16], ["met5", 2.00, 1544.96], ["met5", 2943.38, 1544.96],
    ["met5", 2.00, 1517.76], ["met5", 2943.38, 1517.76], ["met5", 2.00, 1490.56], ["met5", 2943.38, 1490.56],
    ["met5", 2.00, 1463.36], ["met5", 2943.38, 1463.36], ["met5", 2.00, 1436.16], ["met5", 2943.38, 1436.16],
    ["met5", 2.00, 1408.96], ["met5", 2943.38, 1408.96], ["met5", 2.00, 1381.76], ["met5", 2943.38, 1381.76],
    ["met5", 2.00, 1354.56], ["met5", 2943.38, 1354.56], ["met5", 2.00, 1327.36], ["met5", 2943.38, 1327.36],
    ["met5", 2.00, 1300.16], ["met5", 2943.38, 1300.16], ["met5", 2.00, 1272.96], ["met5", 2943.38, 1272.96],
    ["met5", 2.00, 1245.76], ["met5", 2943.38, 1245.76], ["met5", 2.00, 1218.56], ["met5", 2943.38, 1218.56],
    ["met5", 2.00, 1191.36], ["met5", 2943.38, 1191.36], ["met5", 2.00, 1164.16], ["met5", 2943.38, 1164.16],
    ["met5", 2.00, 1136.96], ["met5", 2943.38, 1136.96], ["met5", 2.00, 1109.76], ["met5", 2943.38, 1109.76],
    ["met5", 2.00, 1082.56], ["met5", 2943.38, 1082.56], ["met5", 2.00, 1055.36], ["met5", 2943.38, 1055.36],
    ["met5", 2.00, 1028.16], ["met5", 2943.38, 1028.16], ["met5", 2.00, 1000.96], ["met5", 2943.38, 1000.96],
    ["met5", 2.00, 973.76], ["met5", 2943.38, 973.76], ["met5", 2.00, 946.56], ["met5", 2943.38, 946.56],
    ["met5", 2.00, 919.36], ["met5", 2943.38, 919.36], ["met5", 2.00, 892.16], ["met5", 2943.38, 892.16],
    ["met5", 2.00, 864.96], ["met5", 2943.38, 864.96], ["met5", 2.00, 837.76], ["met5", 2943.38, 837.76],
    ["met5", 2.00, 810.56], ["met5", 2943.38, 810.56], ["met5", 2.00, 783.36], ["met5", 2943.38, 783.36],
    ["met5", 2.00, 756.16], ["met5", 2943.38, 756.16], ["met5", 2.00, 728.96], ["met5", 2943.38, 728.96],
    ["met5", 2.00, 701.76], ["met5", 2943.38, 701.76], ["met5", 2.00, 674.56], ["met5", 2943.38, 674.56],
    ["met5", 2.00, 647.36], ["met5", 2943.38, 647.36], ["met5", 2.00, 620.16], ["met5", 2943.38, 620.16],
    ["met5", 2.00, 592.96], ["met5", 2943.38, 592.96], ["met5", 2.00, 565.76], ["met5", 2943.38, 565.76],
    ["met5", 2.00, 538.56], ["met5", 2943.38, 538.56], ["met5", 2.00, 511.36], ["met5", 2943.38, 511.36],
    ["met5", 2.00, 484.16], ["met5", 2943.38, 484.16], ["met5", 2.00, 456.96], ["met5", 2943.38, 456.96],
    ["met5", 2.00, 429.76], ["met5", 2943.38, 429.76], ["met5", 2.00, 402.56], ["met5", 2943.38, 402.56],
    ["met5", 2.00, 375.36], ["met5", 2943.38, 375.36], ["met5", 2.00, 348.16], ["met5", 2943.38, 348.16],
    ["met5", 2.00, 320.96], ["met5", 2943.38, 320.96], ["met5", 2.00, 293.76], ["met5", 2943.38, 293.76],
    ["met5", 2.00, 266.56], ["met5", 2943.38, 266.56], ["met5", 2.00, 239.36], ["met5", 2943.38, 239.36],
    ["met5", 2.00, 212.16], ["met5", 2943.38, 212.16], ["met5", 2.00, 184.96], ["met5", 2943.38, 184.96],
    ["met5", 2.00, 157.76], ["met5", 2943.38, 157.76], ["met5", 2.00, 130.56], ["met5", 2943.38, 130.56],
    ["met5", 2.00, 103.36], ["met5", 2943.38, 103.36], ["met5", 2.00, 76.16], ["met5", 2943.38, 76.16],
    ["met5", 2.00, 48.96], ["met5", 2943.38, 48.96],
]
