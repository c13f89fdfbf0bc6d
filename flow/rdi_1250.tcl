# PINS
# The grade drops into the floorplan of release 1.0, so every signal pin is placed where the
# released abstract has it.
set pin_source_lef $flow_root/handoff/rdi.lef

# SHIFT-MODE HOLD BETWEEN THE CLOCKS
# The SoC takes up to 31 ps between the two clock pins in shift mode out of release 1.0's hold
# slacks at FF, so the grade is repaired to keep them: 47.1 ps from core to fabric, 31.2 ps back.
set shift_crossing_hold {core_clk fabric_clk 47.1 fabric_clk core_clk 31.2}
