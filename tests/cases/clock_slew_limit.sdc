# Functional constraints with a clock slew limit that the tree can't meet. The clock report must
# fail on them:
#   CLOCK_MODES="func tests/cases/clock_slew_limit.sdc" openroad -exit scripts/clock_report.tcl
source [file join [file dirname [info script]] .. .. constraints rdi_func.sdc]

set_max_transition -clock_path 20 [all_clocks]
