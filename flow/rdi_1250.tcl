# PINS
# The grade drops into the floorplan of release 1.0, so every signal pin is placed where the
# released abstract has it.
set pin_source_lef $flow_root/handoff/rdi.lef
