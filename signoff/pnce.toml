include = ["signoff/pnce.limits.toml", "signoff/pnce.power.toml"]
design = "design.json"

[files]
synth = "build/pnce/1_synth.v"
odb = "build/pnce/8_final.odb"
gds = "build/pnce/final.gds"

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
scheme = "synchroniser"
from = ["u_regs.restart_flag"]
reason = "core restart flag (an initialization pass has ended) into reg_clk, held until its taken level returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.restart_taken"]
reason = "register side's taken level for the restart flag into core_clk"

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
reason = "asserted asynchronously, released through the two-flop reset synchronizers (core_rst_n has one in each clock, the reg_clk one telling the register port that the core is in reset); core_rst_n also enters the BIST select synchronizer as data"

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

# HAND-OFF VIEWS
# The abstract and the timing models in views/ are copied from the run that the README names
# by make update-views, and must equal the ones that each run builds.
[[rebuilt]]
committed = "views/pnce.lef"
built = "build/pnce/pnce.lef"

[[rebuilt]]
committed = "views/pnce_slow.lib"
built = "build/pnce/pnce_slow.lib"

[[rebuilt]]
committed = "views/pnce_fast.lib"
built = "build/pnce/pnce_fast.lib"

# REVISION B GOALS
# Release 1.2 drew 81.0 mW and took 939,322 um2 of cells (run r15). Revision B must
# draw 70 mW or less at the same frequency, function and outline, with its spare
# cells paid for by the ties, buffers and hold multiplexers that it removes.
[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "cell_area_um2"
max = 939322
