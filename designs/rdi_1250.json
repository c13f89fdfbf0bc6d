{
  "top": "rdi",
  "files": [
    "rtl/rdi_sync.sv",
    "rtl/rdi_reset_sync.sv",
    "rtl/rdi_clock_gate.sv",
    "rtl/rdi_sram_256x64.sv",
    "rtl/rdi_sram_128x64.sv",
    "rtl/rdi_trig.sv",
    "rtl/rdi_lane.sv",
    "rtl/rdi_window.sv",
    "rtl/rdi_store.sv",
    "rtl/rdi_sequencer.sv",
    "rtl/rdi_engine.sv",
    "rtl/rdi_capture.sv",
    "rtl/rdi_detect.sv",
    "rtl/rdi_frame.sv",
    "rtl/rdi_cdc.sv",
    "rtl/rdi_regs.sv",
    "rtl/rdi_passthru.sv",
    "rtl/rdi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "fabric_clk", "period_ns": 1.66667, "target_ns": 1.66667}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rdi_tb",
    "files": ["tb/rdi_model_pkg.sv", "tb/rdi_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=registers", "+test=backpressure", "+test=window",
                 "+test=ties", "+test=passthrough", "+test=resets +seed=7", "+test=handshake",
                 "+test=malformed", "+test=multipass", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rdi_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/rdi_1250_func.sdc"]},
  "goal": {"figure": "frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
