include = "signoff/rdi_compact_lp.limits.toml"
design = "designs/rdi_compact_lp.json"

# The build folder may be another, for a trial layout (-D build=FOLDER).
[vars]
build = "build/rdi_compact_lp"

[files]
synth = "$build/synth/rdi.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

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

# An extra bench of the RTL (tests/idle): no lane, window or detection clock rises and the chirp
# store takes no read while the core is idle or capturing. It counts for coverage and mutants, and
# not at a release, where the design's own bench alone binds.
[[extra_bench]]
top = "rdi_idle_tb"
files = ["build/lp/src/tb/rdi_model_pkg.sv", "build/lp/src/tests/idle/rdi_idle_tb.sv"]
plusargs = ["+test=frames", "+test=interrupts"]

# HAND-OFF VIEWS
# Committed copies of the views that 'make handoff' writes; 'make handoff-views' renews them.
[[rebuilt]]
committed = "handoff/rdi_compact_lp/rdi.lef"
built = "$build/handoff/rdi.lef"

[[rebuilt]]
committed = "handoff/rdi_compact_lp/rdi_slow.lib"
built = "$build/handoff/rdi_slow.lib"

[[rebuilt]]
committed = "handoff/rdi_compact_lp/rdi_fast.lib"
built = "$build/handoff/rdi_fast.lib"

[[rebuilt]]
committed = "handoff/rdi_compact_lp/rdi_func.sdc"
built = "$build/handoff/rdi_func.sdc"

[[rebuilt]]
committed = "handoff/rdi_compact_lp/rdi_shift.sdc"
built = "$build/handoff/rdi_shift.sdc"

# The list of the spare cells, generated from the layout.
[[rebuilt]]
committed = "handoff/rdi_compact_lp/spare_cells.csv"
built = "$build/spares/spare_cells.csv"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["det_tdata[50]", "det_tdata[51]", "det_tdata[52]", "det_tdata[53]", "det_tdata[54]", "det_tdata[55]"]
reason = "bits 55:50 of a detection beat are specified as 0"

[[allow]]
what = "unread_input"
names = ["ctrl_addr[0]", "ctrl_addr[1]", "ctrl_wdata[16]", "ctrl_wdata[17]", "ctrl_wdata[18]", "ctrl_wdata[19]", "ctrl_wdata[20]", "ctrl_wdata[21]", "ctrl_wdata[22]", "ctrl_wdata[23]", "ctrl_wdata[24]", "ctrl_wdata[25]", "ctrl_wdata[26]", "ctrl_wdata[27]", "ctrl_wdata[28]", "ctrl_wdata[29]", "ctrl_wdata[30]", "ctrl_wdata[31]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored, and no register field lies above bit 15"

# FEED POINTS
# The power run itself (workload, window and mode) is the specification's, as release 1.4 set it.
# The SoC feeds each rail from 16 um bumps on a 50 um pitch, VDD and VSS staggered by 25 um, so the
# feed points lie on the M9 straps under each bump: rows at y = 27 and 77 um, centred on the
# 103.68 um die, three points along the strap inside each 16 um pad. The 181.44 um die holds four
# straps of each rail, VDD at the west edge and VSS at the east edge, as in release 1.3. Liberty
# gives each SRAM 3.2 mW in this window, so no macro power is added.
[power]
sources.VDD = [
  ["M9", 3.22, 20.0],
  ["M9", 3.22, 27.0],
  ["M9", 3.22, 34.0],
  ["M9", 3.22, 70.0],
  ["M9", 3.22, 77.0],
  ["M9", 3.22, 84.0],
  ["M9", 53.22, 20.0],
  ["M9", 53.22, 27.0],
  ["M9", 53.22, 34.0],
  ["M9", 53.22, 70.0],
  ["M9", 53.22, 77.0],
  ["M9", 53.22, 84.0],
  ["M9", 103.22, 20.0],
  ["M9", 103.22, 27.0],
  ["M9", 103.22, 34.0],
  ["M9", 103.22, 70.0],
  ["M9", 103.22, 77.0],
  ["M9", 103.22, 84.0],
  ["M9", 153.22, 20.0],
  ["M9", 153.22, 27.0],
  ["M9", 153.22, 34.0],
  ["M9", 153.22, 70.0],
  ["M9", 153.22, 77.0],
  ["M9", 153.22, 84.0],
]
sources.VSS = [
  ["M9", 28.22, 20.0],
  ["M9", 28.22, 27.0],
  ["M9", 28.22, 34.0],
  ["M9", 28.22, 70.0],
  ["M9", 28.22, 77.0],
  ["M9", 28.22, 84.0],
  ["M9", 78.22, 20.0],
  ["M9", 78.22, 27.0],
  ["M9", 78.22, 34.0],
  ["M9", 78.22, 70.0],
  ["M9", 78.22, 77.0],
  ["M9", 78.22, 84.0],
  ["M9", 128.22, 20.0],
  ["M9", 128.22, 27.0],
  ["M9", 128.22, 34.0],
  ["M9", 128.22, 70.0],
  ["M9", 128.22, 77.0],
  ["M9", 128.22, 84.0],
  ["M9", 178.22, 20.0],
  ["M9", 178.22, 27.0],
  ["M9", 178.22, 34.0],
  ["M9", 178.22, 70.0],
  ["M9", 178.22, 77.0],
  ["M9", 178.22, 84.0],
]
