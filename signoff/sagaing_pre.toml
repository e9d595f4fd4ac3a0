include = "signoff/sagaing_pre.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/sagaing_pre.v"
def = "build/flow/final/sagaing_pre.def"
gds = "build/flow/final/sagaing_pre.gds"

[[mode]]
name = "func"
sdc = ["constraints/sagaing_pre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sagaing_pre_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; functional mode holds scan_en low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_port.xfer_req"]
reason = "request level of the register port, taken by a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.xfer_ack"]
reason = "acknowledge level of the core registers, taken by a two-flop synchronizer on clk_fabric"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_port.xfer_write", "u_ahb_port.xfer_addr", "u_ahb_port.xfer_wdata"]
reason = "held request words, stable from two clk_fabric edges before the request rises until it falls"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.xfer_rdata", "u_core_registers.xfer_error"]
reason = "held answer words, stable from before the acknowledge rises until it falls"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "the engine reset is seen by the register port through a two-flop synchronizer and released in the core through reset_sync"
