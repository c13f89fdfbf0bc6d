# ROUTER DRC MARKERS
# The open router's check (drt::check_drc) of a level's final DEF reports markers that the layout
# router's own check does not. drc-markers runs it and writes the class table of the markers: rule,
# layer, whether the marker lies where a tile's reach ends, DRC window, and which sampled deck run
# checked that window.
.PHONY: drc-markers drc-markers-case

DRC_MARKER_DIR = build/drc-markers/$(LEVEL)
DRC_MARKER_CASE_DIR = build/drc-markers/$(LEVEL)-case
DRC_MARKER_RUNS ?= $(wildcard build/signoff/$(LEVEL)) $(sort $(wildcard $(DRC_SEED_DIR)/$(LEVEL)-[0-9]*/))

# The build of the level is only read here, so a missing final DEF stops the target.
drc-markers:
	test -f $(FINAL_DEF) || { echo "FAIL $(FINAL_DEF) is missing: build the level's layout first"; false; }
	rm -rf $(DRC_MARKER_DIR)
	mkdir -p $(DRC_MARKER_DIR)
	env $(LAYOUT_SETTINGS) RESULTS_DIR=$(CURDIR)/$(DRC_MARKER_DIR) REPORTS_DIR=$(CURDIR)/$(DRC_MARKER_DIR) LAYOUT_THREADS=$(THREADS) \
	  METAL_ECO_CHECK_DEF=$(CURDIR)/$(FINAL_DEF) METAL_ECO_CHECK_REPORT=$(CURDIR)/$(DRC_MARKER_DIR)/markers.rpt \
	  openroad -threads $(THREADS) -exit -no_init -no_splash flow/eco_drc.tcl > $(DRC_MARKER_DIR)/check.log 2>&1
	$(PYTHON) scripts/drc_marker_classes.py --report $(DRC_MARKER_DIR)/markers.rpt --def $(FINAL_DEF) \
	  $(if $(strip $(DRC_MARKER_RUNS)),--runs $(DRC_MARKER_RUNS)) \
	  --out $(DRC_MARKER_DIR)/classes.csv | tee $(DRC_MARKER_DIR)/classes.log

# A report with a cut marker line and a marker beyond the die must fail.
drc-markers-case:
	rm -rf $(DRC_MARKER_CASE_DIR)
	mkdir -p $(DRC_MARKER_CASE_DIR)
	! $(PYTHON) scripts/drc_marker_classes.py --report tests/cases/drc_markers_bad.rpt --def $(FINAL_DEF) \
	  --out $(DRC_MARKER_CASE_DIR)/classes.csv > $(DRC_MARKER_CASE_DIR)/check.log 2>&1
	grep -q '^FAIL tests/cases/drc_markers_bad.rpt:9: not a marker line: bbox = ' $(DRC_MARKER_CASE_DIR)/check.log
	grep -q '^FAIL tests/cases/drc_markers_bad.rpt:6: Lef58EolKeepOut on M3 at .* lies outside the die$$' $(DRC_MARKER_CASE_DIR)/check.log
	grep -q '^DRC MARKERS FAIL$$' $(DRC_MARKER_CASE_DIR)/check.log
	test ! -e $(DRC_MARKER_CASE_DIR)/classes.csv
