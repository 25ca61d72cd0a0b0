# ----------------------------------------------------------------------------
# mistelbach_ni_b_eco1.toml
# Sign-off of revision B with the plane mask change
# ----------------------------------------------------------------------------

include = "signoff/mistelbach_ni_b.limits.toml"
design  = "eco/eco1.design.json"

# The timing audit takes six hours or more, as in revision A
patience = 10

# The flow folders of revision B and of the revision A that it starts from;
# -D layout=NAME and -D start=NAME judge other folders
[vars]
layout    = "B"
start     = "A"
power_run = "test=workload"

[files]
synth = "build/eco1/synth/mistelbach_ni.v"
def   = "build/flow/$layout/7_eco1.def"
gds   = "build/flow/$layout/7_eco1.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# The change is made on the released final layout. The new registers are
# clock tree sinks, the replaced reach multiplexers and their inverters are
# the cells removed.
[frozen]
start  = "build/flow/$layout/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg.cfg_plane_en*", "u_cfg.reg_plane_en*", "u_cfg.config_hold[29]*", "u_cfg.config_hold[30]*",
          "u_cfg.config_hold[31]*", "u_cfg.config_hold[32]*", "u_cfg.status_hold[49]*", "u_cfg.status_hold[50]*",
          "u_cfg.status_hold[51]*", "u_cfg.status_hold[52]*", "u_cfg.reg_plane_mask*", "u_tx_path.plane_enabled*", "u_tx_path.plane_any*",
          "_105972_", "_105973_", "remap30281", "remap45303", "remap30282", "remap44787", "remap29627", "remap30305",
          "_105986_", "remap44788", "_126023_", "_126022_", "_126025_", "_125899_", "remap44798", "_126004_",
          "_126003_", "remap45319", "remap48227", "_126006_", "_126008_", "remap30343", "_125916_", "_125913_",
          "remap44799", "remap44826", "_125914_", "remap44819", "remap22718", "remap44807", "remap45281",
          "remap29644"]
reason = "the plane mask change adds 25 registers on the clock of their snapshot or field, replaces the reach multiplexers by masked ones"

# No released cell moves, and the change adds at most twice the cells that
# synthesis gives the changed logic: cfg_ahb and tx_path, each synthesized
# alone, take 121 cells more with the patch than at release 1.0
# (make eco1-count)
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 242

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros and inserted logic
# ============================================================================

# The register file ships no layout and only a typical view; its model is the
# project's own, with the LEF's pins.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after synthesis, in the chains of revision A's layout"

# ============================================================================
# Port budgets beyond the specification's interfaces
# ============================================================================

# Resets, released synchronously by the chip's reset controller
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.2]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 1.1]
driver   = "BUFx4_ASAP7_75t_R"

# Scan ports, idle in the functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8

[[timing.port]]
name   = "*clk"
modes  = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Tester budgets in shift, a fifth of the 10 ns period on every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["hresetn"]
to     = ["u_cfg.u_config_reset_sync.stage1"]
reason = "the mesh domain sees the configuration reset only as a level through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_cfg.u_mesh_reset_sync.stage1"]
reason = "the configuration domain sees the mesh reset only as a level through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.config_request", "u_cfg.config_ack", "u_cfg.cfg_ready", "u_cfg.status_request", "u_cfg.status_ack"]
reason = "toggles of the configuration and status handshakes, and the level that asks for a snapshot after a mesh reset"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.config_hold", "u_cfg.status_hold"]
reason = "snapshots held still while the request toggle crosses, and taken on the synchronized toggle"

# ============================================================================
# Inputs the design does not read
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["st_header[8]", "st_header[9]", "st_header[10]", "st_header[11]", "st_header[12]", "st_header[13]",
          "st_header[14]", "st_header[15]", "st_header[16]", "st_header[17]", "st_header[18]", "st_header[19]"]
reason = "the interface fills the header's source, type and epoch fields itself"

[[allow]]
what   = "unread_input"
names  = ["ahb_hsize", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every access is taken as a 32-bit word access, and a sequential transfer is treated as a non-sequential one"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]",
          "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
          "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has bits above 15"

[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp",
          "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]",
          "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]",
          "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "the slave has no wait states and never answers with an error, and no register has bits above 15"

# ============================================================================
# Power
# ============================================================================

# Feed points where the top's M8 straps would cross the block's M7 pins: M8
# pairs on a 21.6 um pitch, VDD 10.8 um and VSS 21.6 um above the core's
# lower edge, landing on every M7 strap of their net. scripts/power_sources.py
# writes them from the final DEF.
[power]
workload = "$power_run"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
sources.VDD = [
    ["M7", 7.204, 12.96], ["M7", 16.168, 12.96], ["M7", 25.132, 12.96], ["M7", 34.096, 12.96], ["M7", 43.06, 12.96], ["M7", 52.024, 12.96],
    ["M7", 60.988, 12.96], ["M7", 69.952, 12.96], ["M7", 78.916, 12.96], ["M7", 87.88, 12.96], ["M7", 96.844, 12.96], ["M7", 105.808, 12.96],
    ["M7", 114.772, 12.96], ["M7", 123.736, 12.96], ["M7", 132.7, 12.96], ["M7", 141.664, 12.96], ["M7", 150.628, 12.96], ["M7", 159.592, 12.96],
    ["M7", 168.556, 12.96], ["M7", 177.52, 12.96], ["M7", 186.484, 12.96], ["M7", 195.448, 12.96], ["M7", 204.412, 12.96], ["M7", 213.376, 12.96],
    ["M7", 222.34, 12.96], ["M7", 231.304, 12.96], ["M7", 240.268, 12.96], ["M7", 249.232, 12.96], ["M7", 258.196, 12.96], ["M7", 267.16, 12.96],
    ["M7", 276.124, 12.96], ["M7", 285.088, 12.96], ["M7", 294.052, 12.96], ["M7", 303.016, 12.96], ["M7", 311.98, 12.96], ["M7", 320.944, 12.96],
    ["M7", 329.908, 12.96], ["M7", 338.872, 12.96], ["M7", 347.836, 12.96], ["M7", 356.8, 12.96], ["M7", 365.764, 12.96], ["M7", 374.728, 12.96],
    ["M7", 383.692, 12.96], ["M7", 392.656, 12.96], ["M7", 401.62, 12.96], ["M7", 410.584, 12.96], ["M7", 419.548, 12.96], ["M7", 428.512, 12.96],
    ["M7", 7.204, 34.56], ["M7", 16.168, 34.56], ["M7", 25.132, 34.56], ["M7", 34.096, 34.56], ["M7", 43.06, 34.56], ["M7", 52.024, 34.56],
    ["M7", 60.988, 34.56], ["M7", 69.952, 34.56], ["M7", 78.916, 34.56], ["M7", 87.88, 34.56], ["M7", 96.844, 34.56], ["M7", 105.808, 34.56],
    ["M7", 114.772, 34.56], ["M7", 123.736, 34.56], ["M7", 132.7, 34.56], ["M7", 141.664, 34.56], ["M7", 150.628, 34.56], ["M7", 159.592, 34.56],
    ["M7", 168.556, 34.56], ["M7", 177.52, 34.56], ["M7", 186.484, 34.56], ["M7", 195.448, 34.56], ["M7", 204.412, 34.56], ["M7", 213.376, 34.56],
    ["M7", 222.34, 34.56], ["M7", 231.304, 34.56], ["M7", 240.268, 34.56], ["M7", 249.232, 34.56], ["M7", 258.196, 34.56], ["M7", 267.16, 34.56],
    ["M7", 276.124, 34.56], ["M7", 285.088, 34.56], ["M7", 294.052, 34.56], ["M7", 303.016, 34.56], ["M7", 311.98, 34.56], ["M7", 320.944, 34.56],
    ["M7", 329.908, 34.56], ["M7", 338.872, 34.56], ["M7", 347.836, 34.56], ["M7", 356.8, 34.56], ["M7", 365.764, 34.56], ["M7", 374.728, 34.56],
    ["M7", 383.692, 34.56], ["M7", 392.656, 34.56], ["M7", 401.62, 34.56], ["M7", 410.584, 34.56], ["M7", 419.548, 34.56], ["M7", 428.512, 34.56],
    ["M7", 7.204, 56.16], ["M7", 16.168, 56.16], ["M7", 25.132, 56.16], ["M7", 34.096, 56.16], ["M7", 43.06, 56.16], ["M7", 52.024, 56.16],
    ["M7", 60.988, 56.16], ["M7", 69.952, 56.16], ["M7", 78.916, 56.16], ["M7", 87.88, 56.16], ["M7", 96.844, 56.16], ["M7", 105.808, 56.16],
    ["M7", 114.772, 56.16], ["M7", 123.736, 56.16], ["M7", 132.7, 56.16], ["M7", 141.664, 56.16], ["M7", 150.628, 56.16], ["M7", 159.592, 56.16],
    ["M7", 168.556, 56.16], ["M7", 177.52, 56.16], ["M7", 186.484, 56.16], ["M7", 195.448, 56.16], ["M7", 204.412, 56.16], ["M7", 213.376, 56.16],
    ["M7", 222.34, 56.16], ["M7", 231.304, 56.16], ["M7", 240.268, 56.16], ["M7", 249.232, 56.16], ["M7", 258.196, 56.16], ["M7", 267.16, 56.16],
    ["M7", 276.124, 56.16], ["M7", 285.088, 56.16], ["M7", 294.052, 56.16], ["M7", 303.016, 56.16], ["M7", 311.98, 56.16], ["M7", 320.944, 56.16],
    ["M7", 329.908, 56.16], ["M7", 338.872, 56.16], ["M7", 347.836, 56.16], ["M7", 356.8, 56.16], ["M7", 365.764, 56.16], ["M7", 374.728, 56.16],
    ["M7", 383.692, 56.16], ["M7", 392.656, 56.16], ["M7", 401.62, 56.16], ["M7", 410.584, 56.16], ["M7", 419.548, 56.16], ["M7", 428.512, 56.16],
    ["M7", 7.204, 77.76], ["M7", 16.168, 77.76], ["M7", 25.132, 77.76], ["M7", 34.096, 77.76], ["M7", 43.06, 77.76], ["M7", 52.024, 77.76],
    ["M7", 60.988, 77.76], ["M7", 69.952, 77.76], ["M7", 78.916, 77.76], ["M7", 87.88, 77.76], ["M7", 96.844, 77.76], ["M7", 105.808, 77.76],
    ["M7", 114.772, 77.76], ["M7", 123.736, 77.76], ["M7", 132.7, 77.76], ["M7", 141.664, 77.76], ["M7", 150.628, 77.76], ["M7", 159.592, 77.76],
    ["M7", 168.556, 77.76], ["M7", 177.52, 77.76], ["M7", 186.484, 77.76], ["M7", 195.448, 77.76], ["M7", 204.412, 77.76], ["M7", 213.376, 77.76],
    ["M7", 222.34, 77.76], ["M7", 231.304, 77.76], ["M7", 240.268, 77.76], ["M7", 249.232, 77.76], ["M7", 258.196, 77.76], ["M7", 267.16, 77.76],
    ["M7", 276.124, 77.76], ["M7", 285.088, 77.76], ["M7", 294.052, 77.76], ["M7", 303.016, 77.76], ["M7", 311.98, 77.76], ["M7", 320.944, 77.76],
    ["M7", 329.908, 77.76], ["M7", 338.872, 77.76], ["M7", 347.836, 77.76], ["M7", 356.8, 77.76], ["M7", 365.764, 77.76], ["M7", 374.728, 77.76],
    ["M7", 383.692, 77.76], ["M7", 392.656, 77.76], ["M7", 401.62, 77.76], ["M7", 410.584, 77.76], ["M7", 419.548, 77.76], ["M7", 428.512, 77.76],
    ["M7", 7.204, 99.36], ["M7", 16.168, 99.36], ["M7", 25.132, 99.36], ["M7", 34.096, 99.36], ["M7", 43.06, 99.36], ["M7", 52.024, 99.36],
    ["M7", 60.988, 99.36], ["M7", 69.952, 99.36], ["M7", 78.916, 99.36], ["M7", 87.88, 99.36], ["M7", 96.844, 99.36], ["M7", 105.808, 99.36],
    ["M7", 114.772, 99.36], ["M7", 123.736, 99.36], ["M7", 132.7, 99.36], ["M7", 141.664, 99.36], ["M7", 150.628, 99.36], ["M7", 159.592, 99.36],
    ["M7", 168.556, 99.36], ["M7", 177.52, 99.36], ["M7", 186.484, 99.36], ["M7", 195.448, 99.36], ["M7", 204.412, 99.36], ["M7", 213.376, 99.36],
    ["M7", 222.34, 99.36], ["M7", 231.304, 99.36], ["M7", 240.268, 99.36], ["M7", 249.232, 99.36], ["M7", 258.196, 99.36], ["M7", 267.16, 99.36],
    ["M7", 276.124, 99.36], ["M7", 285.088, 99.36], ["M7", 294.052, 99.36], ["M7", 303.016, 99.36], ["M7", 311.98, 99.36], ["M7", 320.944, 99.36],
    ["M7", 329.908, 99.36], ["M7", 338.872, 99.36], ["M7", 347.836, 99.36], ["M7", 356.8, 99.36], ["M7", 365.764, 99.36], ["M7", 374.728, 99.36],
    ["M7", 383.692, 99.36], ["M7", 392.656, 99.36], ["M7", 401.62, 99.36], ["M7", 410.584, 99.36], ["M7", 419.548, 99.36], ["M7", 428.512, 99.36],
    ["M7", 7.204, 120.96], ["M7", 16.168, 120.96], ["M7", 25.132, 120.96], ["M7", 34.096, 120.96], ["M7", 43.06, 120.96], ["M7", 52.024, 120.96],
    ["M7", 60.988, 120.96], ["M7", 69.952, 120.96], ["M7", 78.916, 120.96], ["M7", 87.88, 120.96], ["M7", 96.844, 120.96], ["M7", 105.808, 120.96],
    ["M7", 114.772, 120.96], ["M7", 123.736, 120.96], ["M7", 132.7, 120.96], ["M7", 141.664, 120.96], ["M7", 150.628, 120.96], ["M7", 159.592, 120.96],
    ["M7", 168.556, 120.96], ["M7", 177.52, 120.96], ["M7", 186.484, 120.96], ["M7", 195.448, 120.96], ["M7", 204.412, 120.96], ["M7", 213.376, 120.96],
    ["M7", 222.34, 120.96], ["M7", 231.304, 120.96], ["M7", 240.268, 120.96], ["M7", 249.232, 120.96], ["M7", 258.196, 120.96], ["M7", 267.16, 120.96],
    ["M7", 276.124, 120.96], ["M7", 285.088, 120.96], ["M7", 294.052, 120.96], ["M7", 303.016, 120.96], ["M7", 311.98, 120.96], ["M7", 320.944, 120.96],
    ["M7", 329.908, 120.96], ["M7", 338.872, 120.96], ["M7", 347.836, 120.96], ["M7", 356.8, 120.96], ["M7", 365.764, 120.96], ["M7", 374.728, 120.96],
    ["M7", 383.692, 120.96], ["M7", 392.656, 120.96], ["M7", 401.62, 120.96], ["M7", 410.584, 120.96], ["M7", 419.548, 120.96], ["M7", 428.512, 120.96],
    ["M7", 7.204, 142.56], ["M7", 16.168, 142.56], ["M7", 25.132, 142.56], ["M7", 34.096, 142.56], ["M7", 43.06, 142.56], ["M7", 52.024, 142.56],
    ["M7", 60.988, 142.56], ["M7", 69.952, 142.56], ["M7", 78.916, 142.56], ["M7", 87.88, 142.56], ["M7", 96.844, 142.56], ["M7", 105.808, 142.56],
    ["M7", 114.772, 142.56], ["M7", 123.736, 142.56], ["M7", 132.7, 142.56], ["M7", 141.664, 142.56], ["M7", 150.628, 142.56], ["M7", 159.592, 142.56],
    ["M7", 168.556, 142.56], ["M7", 177.52, 142.56], ["M7", 186.484, 142.56], ["M7", 195.448, 142.56], ["M7", 204.412, 142.56], ["M7", 213.376, 142.56],
    ["M7", 222.34, 142.56], ["M7", 231.304, 142.56], ["M7", 240.268, 142.56], ["M7", 249.232, 142.56], ["M7", 258.196, 142.56], ["M7", 267.16, 142.56],
    ["M7", 276.124, 142.56], ["M7", 285.088, 142.56], ["M7", 294.052, 142.56], ["M7", 303.016, 142.56], ["M7", 311.98, 142.56], ["M7", 320.944, 142.56],
    ["M7", 329.908, 142.56], ["M7", 338.872, 142.56], ["M7", 347.836, 142.56], ["M7", 356.8, 142.56], ["M7", 365.764, 142.56], ["M7", 374.728, 142.56],
    ["M7", 383.692, 142.56], ["M7", 392.656, 142.56], ["M7", 401.62, 142.56], ["M7", 410.584, 142.56], ["M7", 419.548, 142.56], ["M7", 428.512, 142.56],
]
sources.VSS = [
    ["M7", 6.34, 23.76], ["M7", 15.304, 23.76], ["M7", 24.268, 23.76], ["M7", 33.232, 23.76], ["M7", 42.196, 23.76], ["M7", 51.16, 23.76],
    ["M7", 60.124, 23.76], ["M7", 69.088, 23.76], ["M7", 78.052, 23.76], ["M7", 87.016, 23.76], ["M7", 95.98, 23.76], ["M7", 104.944, 23.76],
    ["M7", 113.908, 23.76], ["M7", 122.872, 23.76], ["M7", 131.836, 23.76], ["M7", 140.8, 23.76], ["M7", 149.764, 23.76], ["M7", 158.728, 23.76],
    ["M7", 167.692, 23.76], ["M7", 176.656, 23.76], ["M7", 185.62, 23.76], ["M7", 194.584, 23.76], ["M7", 203.548, 23.76], ["M7", 212.512, 23.76],
    ["M7", 221.476, 23.76], ["M7", 230.44, 23.76], ["M7", 239.404, 23.76], ["M7", 248.368, 23.76], ["M7", 257.332, 23.76], ["M7", 266.296, 23.76],
    ["M7", 275.26, 23.76], ["M7", 284.224, 23.76], ["M7", 293.188, 23.76], ["M7", 302.152, 23.76], ["M7", 311.116, 23.76], ["M7", 320.08, 23.76],
    ["M7", 329.044, 23.76], ["M7", 338.008, 23.76], ["M7", 346.972, 23.76], ["M7", 355.936, 23.76], ["M7", 364.9, 23.76], ["M7", 373.864, 23.76],
    ["M7", 382.828, 23.76], ["M7", 391.792, 23.76], ["M7", 400.756, 23.76], ["M7", 409.72, 23.76], ["M7", 418.684, 23.76], ["M7", 427.648, 23.76],
    ["M7", 6.34, 45.36], ["M7", 15.304, 45.36], ["M7", 24.268, 45.36], ["M7", 33.232, 45.36], ["M7", 42.196, 45.36], ["M7", 51.16, 45.36],
    ["M7", 60.124, 45.36], ["M7", 69.088, 45.36], ["M7", 78.052, 45.36], ["M7", 87.016, 45.36], ["M7", 95.98, 45.36], ["M7", 104.944, 45.36],
    ["M7", 113.908, 45.36], ["M7", 122.872, 45.36], ["M7", 131.836, 45.36], ["M7", 140.8, 45.36], ["M7", 149.764, 45.36], ["M7", 158.728, 45.36],
    ["M7", 167.692, 45.36], ["M7", 176.656, 45.36], ["M7", 185.62, 45.36], ["M7", 194.584, 45.36], ["M7", 203.548, 45.36], ["M7", 212.512, 45.36],
    ["M7", 221.476, 45.36], ["M7", 230.44, 45.36], ["M7", 239.404, 45.36], ["M7", 248.368, 45.36], ["M7", 257.332, 45.36], ["M7", 266.296, 45.36],
    ["M7", 275.26, 45.36], ["M7", 284.224, 45.36], ["M7", 293.188, 45.36], ["M7", 302.152, 45.36], ["M7", 311.116, 45.36], ["M7", 320.08, 45.36],
    ["M7", 329.044, 45.36], ["M7", 338.008, 45.36], ["M7", 346.972, 45.36], ["M7", 355.936, 45.36], ["M7", 364.9, 45.36], ["M7", 373.864, 45.36],
    ["M7", 382.828, 45.36], ["M7", 391.792, 45.36], ["M7", 400.756, 45.36], ["M7", 409.72, 45.36], ["M7", 418.684, 45.36], ["M7", 427.648, 45.36],
    ["M7", 6.34, 66.96], ["M7", 15.304, 66.96], ["M7", 24.268, 66.96], ["M7", 33.232, 66.96], ["M7", 42.196, 66.96], ["M7", 51.16, 66.96],
    ["M7", 60.124, 66.96], ["M7", 69.088, 66.96], ["M7", 78.052, 66.96], ["M7", 87.016, 66.96], ["M7", 95.98, 66.96], ["M7", 104.944, 66.96],
    ["M7", 113.908, 66.96], ["M7", 122.872, 66.96], ["M7", 131.836, 66.96], ["M7", 140.8, 66.96], ["M7", 149.764, 66.96], ["M7", 158.728, 66.96],
    ["M7", 167.692, 66.96], ["M7", 176.656, 66.96], ["M7", 185.62, 66.96], ["M7", 194.584, 66.96], ["M7", 203.548, 66.96], ["M7", 212.512, 66.96],
    ["M7", 221.476, 66.96], ["M7", 230.44, 66.96], ["M7", 239.404, 66.96], ["M7", 248.368, 66.96], ["M7", 257.332, 66.96], ["M7", 266.296, 66.96],
    ["M7", 275.26, 66.96], ["M7", 284.224, 66.96], ["M7", 293.188, 66.96], ["M7", 302.152, 66.96], ["M7", 311.116, 66.96], ["M7", 320.08, 66.96],
    ["M7", 329.044, 66.96], ["M7", 338.008, 66.96], ["M7", 346.972, 66.96], ["M7", 355.936, 66.96], ["M7", 364.9, 66.96], ["M7", 373.864, 66.96],
    ["M7", 382.828, 66.96], ["M7", 391.792, 66.96], ["M7", 400.756, 66.96], ["M7", 409.72, 66.96], ["M7", 418.684, 66.96], ["M7", 427.648, 66.96],
    ["M7", 6.34, 88.56], ["M7", 15.304, 88.56], ["M7", 24.268, 88.56], ["M7", 33.232, 88.56], ["M7", 42.196, 88.56], ["M7", 51.16, 88.56],
    ["M7", 60.124, 88.56], ["M7", 69.088, 88.56], ["M7", 78.052, 88.56], ["M7", 87.016, 88.56], ["M7", 95.98, 88.56], ["M7", 104.944, 88.56],
    ["M7", 113.908, 88.56], ["M7", 122.872, 88.56], ["M7", 131.836, 88.56], ["M7", 140.8, 88.56], ["M7", 149.764, 88.56], ["M7", 158.728, 88.56],
    ["M7", 167.692, 88.56], ["M7", 176.656, 88.56], ["M7", 185.62, 88.56], ["M7", 194.584, 88.56], ["M7", 203.548, 88.56], ["M7", 212.512, 88.56],
    ["M7", 221.476, 88.56], ["M7", 230.44, 88.56], ["M7", 239.404, 88.56], ["M7", 248.368, 88.56], ["M7", 257.332, 88.56], ["M7", 266.296, 88.56],
    ["M7", 275.26, 88.56], ["M7", 284.224, 88.56], ["M7", 293.188, 88.56], ["M7", 302.152, 88.56], ["M7", 311.116, 88.56], ["M7", 320.08, 88.56],
    ["M7", 329.044, 88.56], ["M7", 338.008, 88.56], ["M7", 346.972, 88.56], ["M7", 355.936, 88.56], ["M7", 364.9, 88.56], ["M7", 373.864, 88.56],
    ["M7", 382.828, 88.56], ["M7", 391.792, 88.56], ["M7", 400.756, 88.56], ["M7", 409.72, 88.56], ["M7", 418.684, 88.56], ["M7", 427.648, 88.56],
    ["M7", 6.34, 110.16], ["M7", 15.304, 110.16], ["M7", 24.268, 110.16], ["M7", 33.232, 110.16], ["M7", 42.196, 110.16], ["M7", 51.16, 110.16],
    ["M7", 60.124, 110.16], ["M7", 69.088, 110.16], ["M7", 78.052, 110.16], ["M7", 87.016, 110.16], ["M7", 95.98, 110.16], ["M7", 104.944, 110.16],
    ["M7", 113.908, 110.16], ["M7", 122.872, 110.16], ["M7", 131.836, 110.16], ["M7", 140.8, 110.16], ["M7", 149.764, 110.16], ["M7", 158.728, 110.16],
    ["M7", 167.692, 110.16], ["M7", 176.656, 110.16], ["M7", 185.62, 110.16], ["M7", 194.584, 110.16], ["M7", 203.548, 110.16], ["M7", 212.512, 110.16],
    ["M7", 221.476, 110.16], ["M7", 230.44, 110.16], ["M7", 239.404, 110.16], ["M7", 248.368, 110.16], ["M7", 257.332, 110.16], ["M7", 266.296, 110.16],
    ["M7", 275.26, 110.16], ["M7", 284.224, 110.16], ["M7", 293.188, 110.16], ["M7", 302.152, 110.16], ["M7", 311.116, 110.16], ["M7", 320.08, 110.16],
    ["M7", 329.044, 110.16], ["M7", 338.008, 110.16], ["M7", 346.972, 110.16], ["M7", 355.936, 110.16], ["M7", 364.9, 110.16], ["M7", 373.864, 110.16],
    ["M7", 382.828, 110.16], ["M7", 391.792, 110.16], ["M7", 400.756, 110.16], ["M7", 409.72, 110.16], ["M7", 418.684, 110.16], ["M7", 427.648, 110.16],
    ["M7", 6.34, 131.76], ["M7", 15.304, 131.76], ["M7", 24.268, 131.76], ["M7", 33.232, 131.76], ["M7", 42.196, 131.76], ["M7", 51.16, 131.76],
    ["M7", 60.124, 131.76], ["M7", 69.088, 131.76], ["M7", 78.052, 131.76], ["M7", 87.016, 131.76], ["M7", 95.98, 131.76], ["M7", 104.944, 131.76],
    ["M7", 113.908, 131.76], ["M7", 122.872, 131.76], ["M7", 131.836, 131.76], ["M7", 140.8, 131.76], ["M7", 149.764, 131.76], ["M7", 158.728, 131.76],
    ["M7", 167.692, 131.76], ["M7", 176.656, 131.76], ["M7", 185.62, 131.76], ["M7", 194.584, 131.76], ["M7", 203.548, 131.76], ["M7", 212.512, 131.76],
    ["M7", 221.476, 131.76], ["M7", 230.44, 131.76], ["M7", 239.404, 131.76], ["M7", 248.368, 131.76], ["M7", 257.332, 131.76], ["M7", 266.296, 131.76],
    ["M7", 275.26, 131.76], ["M7", 284.224, 131.76], ["M7", 293.188, 131.76], ["M7", 302.152, 131.76], ["M7", 311.116, 131.76], ["M7", 320.08, 131.76],
    ["M7", 329.044, 131.76], ["M7", 338.008, 131.76], ["M7", 346.972, 131.76], ["M7", 355.936, 131.76], ["M7", 364.9, 131.76], ["M7", 373.864, 131.76],
    ["M7", 382.828, 131.76], ["M7", 391.792, 131.76], ["M7", 400.756, 131.76], ["M7", 409.72, 131.76], ["M7", 418.684, 131.76], ["M7", 427.648, 131.76],
]
