include = "signoff/rdi.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rdi.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rdi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdi_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin is sampled by the two-flop reset synchronizer of its own domain, and shift mode times the pins as inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.command_req", "u_cdc.command_ack", "u_cdc.event_req", "u_cdc.event_ack", "u_frame.status_busy", "u_frame.status_capture", "u_frame.status_core_reset", "u_frame.flush"]
reason = "handshake requests and acknowledges, and core status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.command_abort", "u_cdc.command_hyp_count", "u_cdc.command_shift_base", "u_cdc.command_shift_step", "u_cdc.command_phase_base", "u_cdc.command_phase_step", "u_cdc.event_data"]
reason = "command snapshot and event word, held from request to acknowledge and taken only on the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement, so the RTL ties scan_out low"

# POWER AND IR DROP
# The workload window is the processing of the full frame. The SoC feeds each rail from 16 um bumps
# on a 50 um pitch, VDD and VSS staggered by 25 um, so the feed points lie on the M9 straps under
# each bump: rows at y = 30 and 80 um, three points along the strap inside each 16 um pad.
[power]
workload = "test=workload"
from_ns = "process_start_ns"
to_ns = "process_end_ns"
mode = "func"
sources.VDD = [
  ["M9", 38.86, 23.0],
  ["M9", 38.86, 30.0],
  ["M9", 38.86, 37.0],
  ["M9", 38.86, 73.0],
  ["M9", 38.86, 80.0],
  ["M9", 38.86, 87.0],
  ["M9", 88.86, 23.0],
  ["M9", 88.86, 30.0],
  ["M9", 88.86, 37.0],
  ["M9", 88.86, 73.0],
  ["M9", 88.86, 80.0],
  ["M9", 88.86, 87.0],
  ["M9", 138.86, 23.0],
  ["M9", 138.86, 30.0],
  ["M9", 138.86, 37.0],
  ["M9", 138.86, 73.0],
  ["M9", 138.86, 80.0],
  ["M9", 138.86, 87.0],
  ["M9", 188.86, 23.0],
  ["M9", 188.86, 30.0],
  ["M9", 188.86, 37.0],
  ["M9", 188.86, 73.0],
  ["M9", 188.86, 80.0],
  ["M9", 188.86, 87.0],
]
sources.VSS = [
  ["M9", 13.86, 23.0],
  ["M9", 13.86, 30.0],
  ["M9", 13.86, 37.0],
  ["M9", 13.86, 73.0],
  ["M9", 13.86, 80.0],
  ["M9", 13.86, 87.0],
  ["M9", 63.86, 23.0],
  ["M9", 63.86, 30.0],
  ["M9", 63.86, 37.0],
  ["M9", 63.86, 73.0],
  ["M9", 63.86, 80.0],
  ["M9", 63.86, 87.0],
  ["M9", 113.86, 23.0],
  ["M9", 113.86, 30.0],
  ["M9", 113.86, 37.0],
  ["M9", 113.86, 73.0],
  ["M9", 113.86, 80.0],
  ["M9", 113.86, 87.0],
  ["M9", 163.86, 23.0],
  ["M9", 163.86, 30.0],
  ["M9", 163.86, 37.0],
  ["M9", 163.86, 73.0],
  ["M9", 163.86, 80.0],
  ["M9", 163.86, 87.0],
]
