# Low-power derivative of release 1.4: the same function, die and pins, with the logic's power in
# the processing window cut by a tenth, for the SoC's cost-reduced revision.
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
figure = "die_area_um2"        # the compact slot: aspect 1.5 to 2.0, about 62% starting utilization
max = 19000

# POWER
[[goal]]
figure = "power_mw"            # processing window at TT: logic at 90% of release 1.4's, SRAMs as before
max = 54.6

# The power run of release 1.4: the workload's processing window in functional mode
[power]
workload = "test=workload"
from_ns = "process_start_ns"
to_ns = "process_end_ns"
mode = "func"
