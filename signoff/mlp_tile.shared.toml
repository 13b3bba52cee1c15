# Implementation facts of mlp_tile that hold for the closed tile and for its leakage ECO alike

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan, added at layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into eight chains after global placement"

# Netlist structure
[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]",
  "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
  "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]",
  "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "the only writable register, control, uses bits 1 and 0; the port stays 32 bits wide for the chip's register bus"

# Clock domain crossings
# The register port's two four-phase handshakes and the reset notices cross in sync_2ff cells.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.control_idle", "u_cfg_regs.pull_request", "u_cfg_regs.reset_notice", "u_cfg_regs.status_idle", "u_cfg_regs.status_request", "u_cfg_regs.u_core_reset_sync.q"]
reason = "request, idle and reset-notice levels of the CONTROL and STATUS handshakes, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.status_hold"]
to = ["u_cfg_regs.status_shadow"]
reason = "held in core_clk from the request until the register side drops idle; loaded in cfg_clk only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.control_snapshot"]
to = ["u_cfg_regs.control_hold", "u_cfg_regs.control_run"]
reason = "held in cfg_clk while the register side is busy; copied in core_clk only when the synchronized idle level has dropped"

# Resets
# Each reset is synchronized on assertion and release. scan_mode bypasses the synchronizers, so
# these entries hold in the functional mode only.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_stage1"]
modes = ["func"]
reason = "core reset pin into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.sync_stage1"]
modes = ["func"]
reason = "register-port reset pin into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset_sync.reset_stage"]
modes = ["func"]
reason = "the register side's synchronized reset, told to the core side through u_config_reset_sync"

