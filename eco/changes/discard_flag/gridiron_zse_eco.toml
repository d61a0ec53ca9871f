# The goal on rerouted nets comes from the metal-only stage's touched nets
include = ["signoff/gridiron_zse.limits.toml", "$eco/11_metal_goals.toml"]
# Its own name, so that runs/signoff.csv keeps its figures apart
name = "gridiron_zse_discard_flag"
# The change's design is the copy of the base's sources with its patches
# applied, which make writes under build/eco/discard_flag
design = "build/eco/discard_flag/design.json"
# Give every tool three times its time-out, as for the base layers
patience = 3

# A trial build elsewhere is judged with -D flow=FOLDER -D eco=FOLDER
[vars]
flow = "build/flow"
eco = "build/eco/discard_flag/flow"

[files]
synth = "$eco/01_synth.v"
odb = "$eco/11_metal.odb"
gds = "$eco/11_metal.gds"

# METAL-ONLY CHANGE
[frozen]
start = "$flow/10_final.odb"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1", "TopVia2", "TopMetal2"]
reason = "the discard flag changes wires on Metal1 to Metal5 alone and connects spare cells of the base, a spare flop that was a sink of the line tree behind its spare clock gate among them, whose cells, places, clock trees, pins and grid stay as the base's release built them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS THAT THE LIMITS LEAVE OUT
# Clocks and resets enter on the left edge beside APB and take its driver;
# the forwarded clock carries the lanes' load.
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "presetn"
driver = "sg13g2_buf_2"

# In shift the bypassed resets are inputs on scan_clk with the left edge's
# 16 ns, as scan_en is
[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "lane_clk"
load_ff = 30

# In func the scan ports are false paths, but keep their drivers and loads
[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
load_ff = 20

# In shift the functional ports are false paths, but keep their drivers and loads
[[timing.port]]
name = "eoc_*"
modes = ["shift"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "frame_sync"
modes = ["shift"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "apb_*"
modes = ["shift"]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "row_*"
modes = ["shift"]
load_ff = 20

[[timing.port]]
name = "lane_d*"
modes = ["shift"]
load_ff = 30

# REGISTERS CLOCKED APART
[[timing.offset]]
name = ["lanes[*].serializer.lane_d*"]
reason = "the skew schedule clocks the four lane_d output registers 0.70 ns late at slow and 0.30 ns at fast against the forwarded clock, so that lane_d holds 0.5 ns after lane_clk at its pin as a chip-level timer sees it"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, and the chains are stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["frame_ctrl.handover_request", "bank_mux.drain_ack", "bank_mux.drain_memory", "apb_front.line_request", "apb_regs.ack"]
reason = "request and acknowledge levels between clk_line, clk_ro and pclk, each through a zse_sync"

[[crossing]]
scheme = "qualified"
from = ["frame_ctrl.hold_word_count", "frame_ctrl.hold_memory", "apb_front.hold_address", "apb_front.hold_write", "apb_front.hold_write_data", "apb_regs.response_data", "apb_regs.response_error"]
reason = "holding registers without reset, loaded when their request rises and read once the synchronized request or acknowledge has risen"

[[crossing]]
scheme = "reset"
from = ["rst_line_n", "rst_ro_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through a zse_reset_sync in their own domain; the pclk side also watches rst_line_n through a zse_sync"

# In shift mode the functional inputs have false paths, so they count as
# asynchronous into the registers that capture them on scan_clk
[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["frame_sync", "eoc_b*_valid", "eoc_b*_data", "eoc_b*_beat", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata"]
reason = "in test mode the tester applies the functional inputs before a pattern's capture cycle and holds them through it, as the shift constraints state"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the two byte-address bits are not decoded"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the readout chain steps into the lane_d port registers, which the clock schedule clocks 0.70 ns late"

# GOALS
# Hold at every corner in both modes keeps 20 ps over zero, for wires that a
# chip's routing couples onto the block and for a later metal-only change
# (Gridiron-ZSE plan, Hold margin)
[[goal]]
figure = "hold_slack_ns"
min = 0.020
