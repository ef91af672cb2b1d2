include = ["signoff/pnce.limits.toml", "signoff/pnce.power.toml"]
design = "build/eco2/design.json"

[files]
synth = "build/eco2/1_synth.v"
odb = "build/eco2/8_final.odb"
gds = "build/eco2/final.gds"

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


# ECO 2
# Release 2.1 is release 2.0 with the STATUS bits cpe_fresh and cpe_missed made
# in metal from the spare cells. Every cell stays as it is, fill included, and
# only Metal1, Via1, Metal2, Via2 and Metal3 change.
[frozen]
start = "build/pnce/8_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 2.0's goals stand for release 2.1 as well.
[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "cell_area_um2"
max = 939322

# HAND-OFF VIEWS
# Release 2.1's abstract and timing models, copied from the ECO run that the
# README names by make update-eco2-views.
[[rebuilt]]
committed = "views/eco2/pnce.lef"
built = "build/eco2/pnce.lef"

[[rebuilt]]
committed = "views/eco2/pnce_slow.lib"
built = "build/eco2/pnce_slow.lib"

[[rebuilt]]
committed = "views/eco2/pnce_fast.lib"
built = "build/eco2/pnce_fast.lib"
