# PINS
# The grade drops into the floorplan of release 1.0, so every signal pin is placed where the
# released abstract has it.
set pin_source_lef $flow_root/handoff/rdi.lef

# PORT BUFFERS
# The grade's first layout had port nets of up to 62 um from the pin to the port's buffer, and its
# timing views then read ctrl_wdata[5] 3.1 ps better at hold than the block. With each buffer at its
# pin the longest port net is 17 um, and no input reads more than 0.2 ps better.
set port_buffers_at_pins 1

# POWER GRID
# The grade draws 64 mW against release 1.0's 57 mW, and its drop must stay at or below release
# 1.0's 12.7 mV on VDD and 9.3 mV on VSS, with the same bumps and M9 straps. M7 is at its widest
# allowed strap width and M8 near its largest, so both take twice the straps: M7 every 5.4 um, and
# M8 every 5.4 um at 1.7 um, the widest that keeps 1.0 um between the two nets.
set m7_straps {-width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0}
set m8_straps {-width 1.7 -spacing 1.0 -pitch 5.4 -offset 4.0}
# Row ends beside the banks reach the grid only through the M5 straps of the channels, and a clock
# buffer there dropped 10.9 mV on VSS with M5 every 5.4 um. M5 every 2.7 um halves the rail run to
# the nearest strap.
set m5_straps {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}

# SHIFT-MODE HOLD BETWEEN THE CLOCKS
# The SoC takes up to 31 ps between the two clock pins in shift mode out of release 1.0's hold
# slacks at FF, so the grade is repaired to keep them: 47.1 ps from core to fabric, 31.2 ps back.
set shift_crossing_hold {core_clk fabric_clk 47.1 fabric_clk core_clk 31.2}
