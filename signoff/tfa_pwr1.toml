include = "signoff/tfa.limits.toml"
design = "pwr1/tfa_pwr1.json"
patience = 4

# the patched copy of the RTL and bench is built by make pwr1-src, the layout by make pwr1-gds
[files]
synth = "build/pwr1/synth/tfa_top.v"
def = "build/pwr1/final/tfa_top.def"
gds = "build/pwr1/final/tfa_top.gds"

# hand-off views of release 1.2, committed by make pwr1-views-commit and built again by make pwr1-views
[[rebuilt]]
committed = "views/pwr1/*.lef"
built = "build/pwr1/views/*.lef"

[[rebuilt]]
committed = "views/pwr1/*.lib"
built = "build/pwr1/views/*.lib"

# power and IR drop while frames stream: the workload prints the bounds of its sweep's frames
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[frozen]
start = "build/eco1/final/tfa_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release-1.1 final layout; release 1.2 is a drop-in replacement with the same pins, pin order and outline, and a new placement, tree and routing"

# streaming power target of release 1.2, set in its plan before the first layout
[[goal]]
figure = "power_mw"
max = 85.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan and global placement"

# the scan pins carry no data in functional use; they are timed against their chain's clock with a 1 ns budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# crossings between clk and cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xfer_req", "u_regs.xfer_ack"]
reason = "request and acknowledge levels of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held in clk from before the acknowledge rises until the request falls; captured when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_addr", "u_reg_port.xfer_wdata", "u_reg_port.xfer_we"]
reason = "address, write data and direction held in cfg_clk while the request is high; used only after the synchronized request rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q", "u_core_reset_sync.clocked_stage1_q"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its reset synchronizer, and also taken through a two-flop synchronizer of its own for the registers that form the table SRAMs' enables and address, whose reset must change only at clock edges"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1_q", "u_cfg_reset_sync.stage2_q"]
modes = ["func"]
reason = "configuration reset pin, asserted asynchronously and released through its reset synchronizer"
