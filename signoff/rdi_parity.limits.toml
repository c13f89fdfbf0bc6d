# Memory derivative of release 1.5: the chirp store on sixteen parity-protected banks, with parity
# on the detection buffer too, in release 1.0's die and pins, for the SoC's automotive revision.
kind = "block"
kit = "asap7"
cells = 36000                  # planned size; the size check allows 1.5 times

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[timing]
max_delay_ns = 0.889           # crossings and asynchronous resets: one core period

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889            # 1.125 GHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.66667            # 600 MHz
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.050]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "spec_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ctrl_*"
modes = ["func"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

[[timing.port]]
name = "pcw_in_*"
modes = ["func"]
input_ns = [0.0, 0.750]

[[timing.port]]
name = "pcw_out_*"
modes = ["func"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# THROUGHPUT
[[goal]]
figure = "bench_frame_cycles"  # 32 hypotheses within the 30 us flyback
max = 33750

# OUTLINE
[[goal]]
figure = "die_area_um2"        # release 1.0's die, 216.00 x 110.16 um
max = 23795

# POWER
[[goal]]
figure = "power_mw"            # processing window at TT: logic at most 105% of release 1.5's, 17 SRAMs as the views give them
max = 79.8

# The power run of release 1.4: the workload's processing window in functional mode
[power]
workload = "test=workload"
from_ns = "process_start_ns"
to_ns = "process_end_ns"
mode = "func"
