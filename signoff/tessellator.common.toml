# Tessellator sign-off settings shared by the two speed grades' configurations

# Rate goals: the end of each rate group on bench run +test=quad64, counted from the first accept of
# the stream, may come no later than the ideal block's (the rate model; Tessellator slice
# specification, Throughput, Rate goals)
[[goal]]
figure = "bench_small_quad_end_cycles"
max = 551

[[goal]]
figure = "bench_small_tri_end_cycles"
max = 935

[[goal]]
figure = "bench_small_quad3_end_cycles"
max = 2091

[[goal]]
figure = "bench_small_tri3_end_cycles"
max = 2939

[[goal]]
figure = "bench_one_word_inner_end_cycles"
max = 3338

# Ring-space bench: word allocation, carried centres, slot waits and resets
[[extra_bench]]
top = "tess_ring_tb"
files = ["tests/tess_ring_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=wrap", "+test=full", "+test=reset", "+test=bound", "+test=centre", "+test=freed_record", "+test=idle_gap", "+test=pair01", "+test=centre_lead", "+test=tri_window", "+test=port_margin", "+test=culled_lead", "+test=reset_points", "+test=small_lead", "+test=late_ring", "+test=centre_cache"]

# Control word after resets of both domains together, at both toggle parities, and a CTRL write
# across a pulse of apb_rst_n that spans no apb_clk edge
[[extra_bench]]
top = "tess_ctrl_tb"
files = ["tests/tess_ctrl_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=both_resets_cw1 +seed=1", "+test=both_resets_cw1 +seed=2", "+test=both_resets_cw1 +seed=3", "+test=both_resets_cw0 +seed=1", "+test=pulse_write_0 +seed=1", "+test=pulse_write_0 +seed=12", "+test=pulse_write_3 +seed=1", "+test=pulse_write_3 +seed=12"]

# The [[mode]] tables are in each grade's configuration, since each passes its own core_clk period to the SDC.

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Scan ports in func
# No functional budget is set for the scan ports. The block closes them in func to its own choice, so
# each takes the budget of its clock domain: chain 7 the APB port's, the others the point and triangle ports'.
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"


# Unread inputs
[[allow]]
what = "unread_input"
names = ["patch_data[212]", "patch_data[213]", "patch_data[214]", "patch_data[215]", "patch_data[216]", "patch_data[217]", "patch_data[218]", "patch_data[219]", "patch_data[220]", "patch_data[221]", "patch_data[222]", "patch_data[223]", "patch_data[224]", "patch_data[225]", "patch_data[226]", "patch_data[227]", "patch_data[228]", "patch_data[229]", "patch_data[230]", "patch_data[231]", "patch_data[232]", "patch_data[233]", "patch_data[234]", "patch_data[235]", "patch_data[236]", "patch_data[237]", "patch_data[238]", "patch_data[239]", "patch_data[240]", "patch_data[241]", "patch_data[242]", "patch_data[243]", "patch_data[244]", "patch_data[245]", "patch_data[246]", "patch_data[247]", "patch_data[248]", "patch_data[249]", "patch_data[250]", "patch_data[251]", "patch_data[252]", "patch_data[253]", "patch_data[254]", "patch_data[255]"]
reason = "Bits 255:212 of the patch word are ignored by the patch format, so they have no load."

[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "Only CTRL bits 1:0 are writable, so write data bits 31:2 have no load."

# Crossings into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_toggle", "u_apb_regs.snap_req"]
to = ["u_core_regs.request_sync.*"]
reason = "The control toggle and the snapshot request are apb_clk levels that change at most once an apb_clk cycle, and each passes the two flops of request_sync into core_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.rst_n_sync"]
to = ["u_core_regs.side_sync.*"]
reason = "The APB side's synchronized reset is an apb_clk level, and it passes the two flops of side_sync into core_clk. The core holds CTRL's reset value while it reads low."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ctrl_word"]
to = ["u_core_regs.ctrl_enable", "u_core_regs.ctrl_cw"]
reason = "The control word is loaded in apb_clk on the edge that flips the toggle, or reset with the toggle, and is then held. The core loads it only on a toggle edge out of request_sync, two or three core_clk cycles after the word changed, and takes no edge while the APB side's reset out of side_sync reads low. A reset that forges an edge sends the reset value."

# Crossings into apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_wait", "u_core_regs.core_idle", "u_core_regs.snap_ack"]
to = ["u_apb_regs.status_sync.*"]
reason = "Core wait, core idle and the snapshot acknowledge are core_clk flags, each taken into apb_clk by the two flops of status_sync."

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.snap_word"]
to = ["u_apb_regs.patches", "u_apb_regs.culled", "u_apb_regs.points", "u_apb_regs.tris"]
reason = "The core copies its counters into the snapshot word on the edge that raises the acknowledge and holds the word until the next request. The APB side captures it only while the acknowledge out of status_sync is high, and no new request starts until that acknowledge reads 0."

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.rst_n_meta"]
modes = ["func"]
reason = "The core reset is asynchronous and reaches the core only through u_core_reset, which synchronizes its assertion and its release to core_clk."

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.rst_n_meta", "u_core_regs.pin_sync.*"]
modes = ["func"]
reason = "The APB reset is asynchronous. It reaches the register port only through u_apb_reset, which synchronizes its assertion and its release to apb_clk, and the core only through the four flops of pin_sync, whose view of the pin is known from power-up."

# Resets in test_mode
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "In test_mode the multiplexer in u_core_reset passes the core reset around both synchronizer flops, so the tester drives the reset logic of the core directly."

[[crossing]]
scheme = "other"
from = ["apb_rst_n"]
modes = ["shift"]
reason = "In test_mode the multiplexer in u_apb_reset passes the APB reset around both synchronizer flops, so the tester drives the reset logic of the register port directly."

# Sources at the crossings of the chip's M8 straps with the M7 supply pins of the same net:
# VDD M8 straps at y = 9.3 + k * 32.4 um, VSS M8 straps 16.2 um above them.
# Generated by scripts/power_sources.tcl from the clock-tree database; the M7 straps do not move after the grid is built.
[power]
sources.VDD = [
  ["M7", 5.248, 9.300], ["M7", 16.048, 9.300], ["M7", 26.848, 9.300], ["M7", 37.648, 9.300], ["M7", 48.448, 9.300], ["M7", 59.248, 9.300], ["M7", 70.048, 9.300], ["M7", 80.848, 9.300], ["M7", 91.648, 9.300], ["M7", 102.448, 9.300], ["M7", 113.248, 9.300], ["M7", 124.048, 9.300], ["M7", 134.848, 9.300], ["M7", 145.648, 9.300], ["M7", 156.448, 9.300], ["M7", 167.248, 9.300], ["M7", 178.048, 9.300], ["M7", 188.848, 9.300], ["M7", 199.648, 9.300], ["M7", 210.448, 9.300], ["M7", 221.248, 9.300],
  ["M7", 5.248, 41.700], ["M7", 16.048, 41.700], ["M7", 26.848, 41.700], ["M7", 37.648, 41.700], ["M7", 48.448, 41.700], ["M7", 59.248, 41.700], ["M7", 70.048, 41.700], ["M7", 80.848, 41.700], ["M7", 91.648, 41.700], ["M7", 102.448, 41.700], ["M7", 113.248, 41.700], ["M7", 124.048, 41.700], ["M7", 134.848, 41.700], ["M7", 145.648, 41.700], ["M7", 156.448, 41.700], ["M7", 167.248, 41.700], ["M7", 178.048, 41.700], ["M7", 188.848, 41.700], ["M7", 199.648, 41.700], ["M7", 210.448, 41.700], ["M7", 221.248, 41.700],
  ["M7", 5.248, 74.100], ["M7", 16.048, 74.100], ["M7", 26.848, 74.100], ["M7", 37.648, 74.100], ["M7", 48.448, 74.100], ["M7", 59.248, 74.100], ["M7", 70.048, 74.100], ["M7", 80.848, 74.100], ["M7", 91.648, 74.100], ["M7", 102.448, 74.100], ["M7", 113.248, 74.100], ["M7", 124.048, 74.100], ["M7", 134.848, 74.100], ["M7", 145.648, 74.100], ["M7", 156.448, 74.100], ["M7", 167.248, 74.100], ["M7", 178.048, 74.100], ["M7", 188.848, 74.100], ["M7", 199.648, 74.100], ["M7", 210.448, 74.100], ["M7", 221.248, 74.100],
  ["M7", 5.248, 106.500], ["M7", 16.048, 106.500], ["M7", 26.848, 106.500], ["M7", 37.648, 106.500], ["M7", 48.448, 106.500], ["M7", 59.248, 106.500], ["M7", 70.048, 106.500], ["M7", 80.848, 106.500], ["M7", 91.648, 106.500], ["M7", 102.448, 106.500], ["M7", 113.248, 106.500], ["M7", 124.048, 106.500], ["M7", 134.848, 106.500], ["M7", 145.648, 106.500], ["M7", 156.448, 106.500], ["M7", 167.248, 106.500], ["M7", 178.048, 106.500], ["M7", 188.848, 106.500], ["M7", 199.648, 106.500], ["M7", 210.448, 106.500], ["M7", 221.248, 106.500]
]
sources.VSS = [
  ["M7", 4.160, 25.500], ["M7", 14.960, 25.500], ["M7", 25.760, 25.500], ["M7", 36.560, 25.500], ["M7", 47.360, 25.500], ["M7", 58.160, 25.500], ["M7", 68.960, 25.500], ["M7", 79.760, 25.500], ["M7", 90.560, 25.500], ["M7", 101.360, 25.500], ["M7", 112.160, 25.500], ["M7", 122.960, 25.500], ["M7", 133.760, 25.500], ["M7", 144.560, 25.500], ["M7", 155.360, 25.500], ["M7", 166.160, 25.500], ["M7", 176.960, 25.500], ["M7", 187.760, 25.500], ["M7", 198.560, 25.500], ["M7", 209.360, 25.500], ["M7", 220.160, 25.500],
  ["M7", 4.160, 57.900], ["M7", 14.960, 57.900], ["M7", 25.760, 57.900], ["M7", 36.560, 57.900], ["M7", 47.360, 57.900], ["M7", 58.160, 57.900], ["M7", 68.960, 57.900], ["M7", 79.760, 57.900], ["M7", 90.560, 57.900], ["M7", 101.360, 57.900], ["M7", 112.160, 57.900], ["M7", 122.960, 57.900], ["M7", 133.760, 57.900], ["M7", 144.560, 57.900], ["M7", 155.360, 57.900], ["M7", 166.160, 57.900], ["M7", 176.960, 57.900], ["M7", 187.760, 57.900], ["M7", 198.560, 57.900], ["M7", 209.360, 57.900], ["M7", 220.160, 57.900],
  ["M7", 4.160, 90.300], ["M7", 14.960, 90.300], ["M7", 25.760, 90.300], ["M7", 36.560, 90.300], ["M7", 47.360, 90.300], ["M7", 58.160, 90.300], ["M7", 68.960, 90.300], ["M7", 79.760, 90.300], ["M7", 90.560, 90.300], ["M7", 101.360, 90.300], ["M7", 112.160, 90.300], ["M7", 122.960, 90.300], ["M7", 133.760, 90.300], ["M7", 144.560, 90.300], ["M7", 155.360, 90.300], ["M7", 166.160, 90.300], ["M7", 176.960, 90.300], ["M7", 187.760, 90.300], ["M7", 198.560, 90.300], ["M7", 209.360, 90.300], ["M7", 220.160, 90.300]
]

# Registers that synthesis renames
[[retimed]]
registers = ["u_factor.decode_role"]
reason = "Synthesis extracts the role register as a state machine and recodes it one-hot under its own name, so its bits no longer pair with the RTL's by name."

[[retimed]]
registers = ["u_apb_regs.status_sync.stage*", "u_core_regs.request_sync.stage*"]
reason = "Synthesis widens each synchronizer's stage array into one word, so the second stage is named stage[0] as well and pairs with the RTL's first stage by name."
