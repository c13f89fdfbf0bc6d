# The placed design ends its run on legal placement, a connected grid and clocked registers. The
# flow's own check judges untimed endpoints, and hold and pulse width wait for the clock tree.
check_run {placement power_grid clocked}
