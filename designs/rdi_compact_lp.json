{
  "top": "rdi",
  "files": [
    "build/lp/src/rtl/rdi_sync.sv",
    "build/lp/src/rtl/rdi_reset_sync.sv",
    "build/lp/src/rtl/rdi_clock_gate.sv",
    "build/lp/src/rtl/rdi_sram_256x64.sv",
    "build/lp/src/rtl/rdi_sram_128x64.sv",
    "build/lp/src/rtl/rdi_trig.sv",
    "build/lp/src/rtl/rdi_lane.sv",
    "build/lp/src/rtl/rdi_window.sv",
    "build/lp/src/rtl/rdi_store.sv",
    "build/lp/src/rtl/rdi_sequencer.sv",
    "build/lp/src/rtl/rdi_engine.sv",
    "build/lp/src/rtl/rdi_capture.sv",
    "build/lp/src/rtl/rdi_detect.sv",
    "build/lp/src/rtl/rdi_frame.sv",
    "build/lp/src/rtl/rdi_cdc.sv",
    "build/lp/src/rtl/rdi_regs.sv",
    "build/lp/src/rtl/rdi_passthru.sv",
    "build/lp/src/rtl/rdi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.88889, "target_ns": 0.88889},
    {"port": "fabric_clk", "period_ns": 1.66667, "target_ns": 1.66667}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rdi_tb",
    "files": ["build/lp/src/tb/rdi_model_pkg.sv", "build/lp/src/tb/rdi_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": ["+test=workload", "+test=registers", "+test=backpressure", "+test=window",
                 "+test=ties", "+test=passthrough", "+test=resets +seed=7", "+test=handshake",
                 "+test=malformed", "+test=multipass", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/plan.rst",
  "model": "build/lp/src/tb/rdi_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/rdi_func.sdc"]},
  "goal": {"figure": "frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
