
# BAD CASE: CLOCK PINS APART
# Appended to the shift constraints: the core clock pin is driven 40 ps after the fabric clock pin,
# more than the 31 ps that the top may leave between them in test mode (Tambov-RDI integration,
# "Clocks, resets and modes"). The capture at the core registers moves 40 ps later, so the hold
# slack from fabric_clk to core_clk drops under its floor.
set_clock_latency -source 40 [get_clocks core_clk]
