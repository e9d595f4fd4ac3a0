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

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_release.first_stage", "u_core_reset.u_release.q"]
modes = ["func"]
reason = "the engine reset asserts asynchronously and is released through the two-flop reset_sync on clk_core"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the register port takes single-word transfers only, so the AHB-Lite burst, protection and lock inputs carry nothing it needs, and htrans[0] only tells SEQ from NONSEQ (and BUSY from IDLE), which it treats alike"
