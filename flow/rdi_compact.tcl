# OUTLINE
# The compact slot holds a die of at most 19,000 um2 at an aspect of 1.5 to 2.0. A core of
# 177.12 x 99.36 um (82 and 46 outline steps) gives a die of 181.44 x 103.68 um, 18,811.7 um2 at
# 1.75, the widest at this height under the limit.
set core_utilization 0.62
set core_aspect 1.75
set frozen_core_width 177.12
set frozen_core_height 99.36

# CHIRP STORE
# Two arrangements were placed on this outline (runs/r19_compact_trials.rst). One channel and a
# routing gap gave the shorter wires, the better slack and the least overflow at global route. The
# trial target places the other again by its name.
set store_arrangement [flow_setting COMPACT_STORE one_channel]
switch -- $store_arrangement {
  two_channels {
    # A channel at the west edge and one between the pairs. The east bank of each row faces the
    # lane region, which serves as its channel.
    set bank_columns [list $bank_channel R0 0 MY $bank_channel R0 0 MY]
  }
  one_channel {
    # Only the channel between the pairs holds cells. The west bank of each row faces a routing
    # gap at the core edge, too narrow for a tapped row, and the east bank faces the lane region.
    set bank_columns [list 4.32 R0 0 MY $bank_channel R0 0 MY]
  }
  default {
    error "unknown chirp store arrangement $store_arrangement"
  }
}

# PINS
# The same edges and order along each edge as release 1.0, at places scaled to the new die.
set pin_order_lef $flow_root/handoff/rdi.lef

# POWER GRID
# The same current as release 1.0 on a core a fifth smaller, against release 1.0's drop in mV, so
# the grid starts from the speed grade's: M5 every 2.7 um, M7 and M8 every 5.4 um.
set m5_straps {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set m7_straps {-width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0}
set m8_straps {-width 1.7 -spacing 1.0 -pitch 5.4 -offset 4.0}
# Four straps of each rail on the bump pitch fit only if the first is centred about 1 um inside
# the core. VDD comes first, so that VSS has the east edge beside the detection buffer.
set m9_straps {-width 2.0 -spacing 23.0 -pitch 50.0 -offset 1.06 -starts_with POWER}

# SHIFT-MODE HOLD BETWEEN THE CLOCKS
# The SoC's scan clocking stays as for release 1.0, which takes up to 31 ps between the two clock
# pins, so both crossings are repaired to at least that.
set shift_crossing_hold {core_clk fabric_clk 31.0 fabric_clk core_clk 31.0}

# LANES
set lane_region_gap $macro_halo

# SPARE CELLS
# About 1% of the cells: on this core a cluster every 20 um gives about 30 clusters of twelve cells,
# and no logic cell lies farther than about 15 um from one.
set spare_cluster_cells $spare_mix_frame_eco
set spare_cluster_pitch 20
