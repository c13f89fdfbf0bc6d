# POWER BREAKDOWN
# Power of a sign-off run with the power check, by class, unit and threshold flavour, from its
# per-instance report and the layout's final netlist. POWER_COMPARE='RUN NETLIST' sets a second run
# beside it, for the before and after tables of a run record.
.PHONY: power-breakdown power-breakdown-case

POWER_RUN ?= build/signoff/$(LEVEL)
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_BREAKDOWN_DIR = build/power-breakdown/$(LEVEL)
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py $(UNIT_LIBS) --netlist $(POWER_NETLIST)

# The run and the netlist are only read here, so a missing one stops the target.
power-breakdown:
	mkdir -p $(POWER_BREAKDOWN_DIR)
	$(POWER_BREAKDOWN) --run $(POWER_RUN) $(if $(POWER_COMPARE),--compare $(POWER_COMPARE)) \
	  --out $(POWER_BREAKDOWN_DIR)/breakdown.txt

# A per-instance report cut off inside its last row must fail on that row, on the instances that
# it lacks and on the sums.
POWER_CASE = tests/cases/power_instances_cut.tsv

power-breakdown-case:
	rm -rf $(POWER_BREAKDOWN_DIR)/case
	mkdir -p $(POWER_BREAKDOWN_DIR)/case
	! $(POWER_BREAKDOWN) --instances $(POWER_CASE) --report $(POWER_RUN)/report.json \
	  --out $(POWER_BREAKDOWN_DIR)/case/breakdown.txt > $(POWER_BREAKDOWN_DIR)/case/check.log 2>&1
	grep -q '^FAIL $(POWER_CASE):10: the file ends inside this line$$' $(POWER_BREAKDOWN_DIR)/case/check.log
	grep -q '^FAIL $(POWER_CASE):10: 3 fields, the header has 6: u_detect.det_tvalid' $(POWER_BREAKDOWN_DIR)/case/check.log
	grep -q '^FAIL [0-9]* instances of $(POWER_NETLIST) have no row in $(POWER_CASE), such as ' $(POWER_BREAKDOWN_DIR)/case/check.log
	grep -q '^FAIL power_mw: [0-9.]* mW in $(POWER_CASE), [0-9.]* mW in $(POWER_RUN)/report.json' $(POWER_BREAKDOWN_DIR)/case/check.log
	grep -q '^POWER BREAKDOWN FAIL$$' $(POWER_BREAKDOWN_DIR)/case/check.log
	test ! -e $(POWER_BREAKDOWN_DIR)/case/breakdown.txt
