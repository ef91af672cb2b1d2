include = ["signoff/pnce.limits.toml", "signoff/pnce.power.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/8_final.odb"
gds = "build/eco1/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pnce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnce_shift.sdc"]

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The scan ports are idle in functional mode and keep the budgets of the core
# interfaces there. Shift mode holds them to the locked 10 ns.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 3.3]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_handshake.req_level"]
reason = "register request level into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_handshake.ack_level"]
reason = "core acknowledge level into reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_ready"]
reason = "core ready level (initialization done) into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_handshake.hold_write", "u_regs.u_handshake.hold_addr", "u_regs.u_handshake.hold_wdata"]
reason = "request held stable from reg_req until the acknowledge, copied on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_handshake.hold_rdata"]
reason = "read data held in the core until the next request, copied on the synchronized acknowledge edge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two-flop reset synchronizers; core_rst_n also enters the BIST select synchronizer as data"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops at the floorplan and the chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "no register of the map has bits 15 to 13, so the port's top three data bits are never read"

# ECO
# Release 1.1's routed database is the start. The swept cells are the read
# multiplexer of u_regs.core_rdata that the new cone replaces, with the placement
# buffers that fed it only, and the new registers join existing clock leaves.
[frozen]
start = "build/pnce/8_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regs.cpe_*",
  "clkbuf_5_2_0_u_regs_gate.u_gate_driver_net",
  "u_array.lanes[0].u_lane.operand_shift_low[6]$_SDFF_PN0_",
  "u_array.lanes[0].u_lane.operand_shift_low[5]$_SDFF_PN0_",
  "u_array.pre_im[33]$_DFFE_PP_",
  "u_array.pre_im[34]$_DFFE_PP_",
  "u_array.pre_re[33]$_DFFE_PP_",
  "u_array.pre_re[34]$_DFFE_PP_",
  "u_array.x_line[0][8]$_DFFE_PP_",
  "u_array.x_line[0][24]$_DFFE_PP_",
  "u_array.x_line[1][24]$_DFFE_PP_",
  "u_array.x_line[1][8]$_DFFE_PP_",
  "u_recip.stage_tag[10]$_DFF_P_",
  "u_recip.stage_tag[11]$_DFF_P_",
  "u_recip.stage_tag[14]$_DFF_P_",
  "u_recip.stage_tag[15]$_DFF_P_",
  "u_recip.stage_tag[19]$_DFF_P_",
  "u_recip.stage_tag[18]$_DFF_P_",
  "u_recip.stage_tag[23]$_DFF_P_",
  "u_recip.stage_tag[22]$_DFF_P_",
  "u_recip.stage_tag[3]$_SDFF_PP0_",
  "u_recip.stage_tag[2]$_SDFF_PP0_",
  "_183164_", "_183168_", "_183170_", "_183172_", "_183176_", "_183177_", "_183179_",
  "_183183_", "_183185_", "_183186_", "_183187_", "_183190_", "_183193_", "_183195_",
  "_183198_", "_183199_", "_183201_", "_183203_", "_183205_", "_183207_", "_183209_",
  "_183211_", "_183212_", "_183214_", "_183215_", "_183218_", "_183220_", "_183222_",
  "_183224_", "_183226_", "_183228_", "_183230_", "_183231_", "_183233_", "_183235_",
  "_183236_", "_183237_", "_183238_", "_183239_", "_183241_", "_183244_", "_183245_",
  "_183246_", "_183247_", "_183252_", "_183253_", "_183255_", "_183256_", "_183258_",
  "_183259_", "_183263_", "_183264_", "_183266_", "_183267_", "_183268_", "_183270_",
  "_183271_", "_183273_", "_183274_", "place15277", "place16177", "place16612", "place16725",
  "place16726", "place16727", "place17103",
]
reason = "ECO 1 adds the 48 common phase error registers as sinks of the register file's clock leaves, removes the 66 cells of the old read multiplexer cone, gives sinks to clkbuf_5_2_0, a leaf buffer of the register file's gated tree that drove no register in release 1.1, and renames ten registers, each the one of a set of equal registers that synthesis kept, to the name that the resynthesized netlist keeps"

# Bounds set from the patch before the first routed run: 48 registers, 240 cone
# cells, about 50 tap, pin and chain buffers and up to 262 repair buffers and
# antenna diodes; 66 swept cells; about 600 changed nets, and the router's
# ripped-up neighbours. The patch then took ten renamed registers, which the
# frozen check counts as removed cells, and cells_removed was raised from 70 to
# 80 after r15 read 76.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 2000

# HAND-OFF VIEWS
# Release 1.2's abstract and timing models, copied from the ECO run that the
# README names by make update-eco1-views.
[[rebuilt]]
committed = "views/eco1/pnce.lef"
built = "build/eco1/pnce.lef"

[[rebuilt]]
committed = "views/eco1/pnce_slow.lib"
built = "build/eco1/pnce_slow.lib"

[[rebuilt]]
committed = "views/eco1/pnce_fast.lib"
built = "build/eco1/pnce_fast.lib"
