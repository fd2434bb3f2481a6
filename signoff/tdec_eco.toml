include = ["signoff/tdec_eco.limits.toml", "signoff/tdec_eco.power.toml", "signoff/tdec_eco.frozen.toml"]
name = "tdec_eco"
design = "eco/design.json"

# time-outs as for the level tdec (signoff/tdec.toml): the kit's extra front-end rules run flat on
# one thread and took up to 89 minutes on this layout
patience = 3

[files]
synth = "build/eco/synth/tdec.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdec_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb", "apb_pprot"]
reason = "the interface specification (APB slave) ignores the byte address bits 1 and 0, the write strobes (every write writes the whole register) and the protection type"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in bits 31 to 28; the interface specification (registers) says that bits not listed ignore writes"

[[allow]]
what = "unread_input"
names = ["s_soft_tdata[6]", "s_soft_tdata[7]", "s_soft_tdata[14]", "s_soft_tdata[15]", "s_soft_tdata[22]", "s_soft_tdata[23]", "s_soft_tdata[30]", "s_soft_tdata[31]"]
reason = "each byte of a soft-input beat carries one 6-bit soft value in its bits 5 to 0; the interface specification leaves bits 7 and 6 of each byte unused"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_core_side.cmd_ack", "u_apb.u_core_side.core_ready", "u_apb.u_core_side.status_req", "u_apb.u_slave.cmd_req", "u_apb.u_slave.settle[1]", "u_apb.u_slave.status_ack"]
reason = "four-phase request and acknowledge of commands and status between apb_pclk and clk, and each side's ready state, each through a two-stage tdec_sync (specification, Clocks and resets)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_slave.cmd_hold_*", "u_apb.u_slave.reg_cmd_hold_*"]
reason = "command and configuration held in registers loaded with the request (the code bits through a multiplexer, the wider fields behind their clock gates) and unchanged until its acknowledge; the core side captures them when the synchronized request (u_sync_cmd_req) rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_core_side.status_hold_zero"]
reason = "the STATUS.zero bit of the status copy (release 1.2), a plain register beside the gated status copy and loaded with it, unchanged until the acknowledge; the APB side copies it when the synchronized request (u_sync_status_req) rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_core_side.reg_status_hold_*"]
reason = "a status copy held in registers loaded with the status request and unchanged until its acknowledge; the APB side copies it when the synchronized request (u_sync_status_req) rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset: asserted at once, released by the two-stage reset synchronizer u_core_reset"

[[crossing]]
scheme = "reset"
from = ["axi_aresetn"]
modes = ["func"]
reason = "pass-through reset: asserted at once, released by the two-stage reset synchronizer u_axi_reset"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
modes = ["func"]
reason = "APB reset: asserted at once, released by the two-stage reset synchronizer u_apb_reset"

[[rebuilt]]
committed = "views/eco/tdec.lef"
built = "build/eco/views/tdec.lef"

[[rebuilt]]
committed = "views/eco/tdec_slow_1p08V_125C.lib"
built = "build/eco/views/tdec_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/eco/tdec_fast_1p32V_m40C.lib"
built = "build/eco/views/tdec_fast_1p32V_m40C.lib"

# release 1.1 targets, which release 1.2 keeps
[[goal]]
figure = "power_mw"
max = 150

[[goal]]
figure = "die_area_um2"
max = 5900000

# ECO targets (runs/eco.rst). Cells added: the cones of the 31 changed and 22 new endpoints in the
# patched synthesis hold 181 cells (168 logic, 11 flops, 2 ties); a tap buffer for each existing net
# that a cone reads more than 40 um away (98); a copy of a leaf buffer for each new flop whose
# nearest leaf of flops is full (at most 4, one per unit clock that gains flops); and at most one
# repair buffer for each new net over a limit before repair (24): 307.
[[goal]]
figure = "cells_added"
max = 307

# cells removed: the cells of release 1.1 that drove only the replaced cones, 88 in the edit list
[[goal]]
figure = "cells_removed"
max = 88

# no existing cell moves: new cells are legalized around locked ones
[[goal]]
figure = "cells_moved"
max = 0

# nets rerouted: the 540 nets whose pins change, and neighbours that the router moves, up to half as
# many again (0.22 and 0.18 of the changed nets in the two routed edits of the stage)
[[goal]]
figure = "nets_rerouted"
max = 810
