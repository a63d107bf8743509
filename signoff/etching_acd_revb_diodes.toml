# Etching-ACD sign-off, release 1.3 of revision B

include = "signoff/etching_acd.limits.toml"
design = "$build/replaywords/design.json"

# A flat block of 65,000 cells on 2.8 mm2: the tools' time-outs run three times as long
patience = 3

# Build folder, which -D build=FOLDER can move
[vars]
build = "build"

[files]
synth = "$build/replaywords/synth/synth.v"
odb = "$build/diodes/revb/final.odb"
gds = "$build/diodes/revb/final.gds"

# Modes, with revision B's sample, decision and dec_ready budgets in func.
# The locked limits hold those ports to 3.40 ns and bind first, so
# scripts/check_revb_budgets.py holds the SDC to 4.70 and 4.25 ns.
[[mode]]
name = "func"
sdc = ["eco/revb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/revb/shift.sdc"]

# Port budgets that the specification leaves to the block
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# CLK reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that rst_n resets every CLK flop directly, and the tester holds it high while it shifts"

# Register access bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.request", "u_cdc_bridge.echo"]
reason = "the HCLK request flag and the echoed CLK state reach CLK through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.done", "u_cdc_bridge.armed"]
reason = "the acknowledge and the synchronized copy of the CLK reset state reach HCLK through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.held_addr", "u_cdc_bridge.held_write", "u_cdc_bridge.held_wdata"]
reason = "the held access stays unchanged from the request until the acknowledge, and the CLK side captures it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.reply_error", "u_cdc_bridge.reply_rdata"]
reason = "the held reply stays unchanged until the next request, and the HCLK side loads it only on the synchronized acknowledge"

# Unused AHB-Lite inputs
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_trans[0]"]
reason = "the slave takes every beat of a burst as a single transfer and ignores the protection signals, as AHB-Lite allows"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are inserted and stitched after synthesis"

# The ECO against release 1.2's final database of revision B. It adds
# antenna diodes beside SRAM input pins, and fill, and nothing else: its
# logic, clock tree, placement, outline and pins, with the decision pins
# on the south edge in the frame synchronizer's order, stay as they were.
# The diodes are named in its report build/diodes/revb/reports/eco_changes.txt.
[frozen]
start = "$build/replaywords/revb/final.odb"
keep = ["logic", "clock_tree", "placement", "outline", "pins", "pin_order"]
reason = "release 1.3 adds antenna diodes at the SRAMs' nets, where the GDS breaks the antenna rule by the SRAMs' own metal, which check_antennas does not see"

# Cells added and moved, at most 2% of the released database's placed cells
[[goal]]
figure = "diodes_disturbed_pct"
value = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 2.0
