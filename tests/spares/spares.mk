# SPARE CELLS
# A level whose settings place spare cells (flow/spares.tcl) lists them from its final DEF, commits
# the list beside its hand-off views, and checks it against the layout: each spare in place with
# its cell, inputs tied within its cluster, outputs open, none on a clock net or scan chain, every
# logic cell near a cluster, and the spares' share of the cells. The scan trace leaves out the
# listed flops (SPARE_LIST_COMMITTED in the Makefile).
.PHONY: spare-list spare-list-committed spares-check spares-case spares-case-used scan-case-spare

SPARE_DIR := $(BUILD)/spares
SPARE_LIST := $(SPARE_DIR)/spare_cells.csv
SPARE_DEF ?= $(FINAL_DEF)
# Every logic cell within 20 um of the centre of a cluster, and spares 0.5 to 2 % of the cells.
SPARE_MAX_DISTANCE := 20
SPARE_SHARE := 0.5 2.0
# After a metal-only ECO the list holds the spares left, and the check also holds the used ones,
# those of the base layout's list that are no longer listed, to their places and off their ties.
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --def $(SPARE_DEF) --lefs '$(strip $(UNIT_LEFS))' \
  --max-distance $(SPARE_MAX_DISTANCE) --share $(SPARE_SHARE) $(if $(METAL_ECO),--base-list $(BASE_SPARE_LIST))

spare-list: $(ECO_DONE)
	$(PYTHON) scripts/spare_list.py --def $(FINAL_DEF) --out $(SPARE_LIST) $(if $(METAL_ECO),--used $(METAL_EDITS))

spare-list-committed: spare-list
	mkdir -p $(dir $(SPARE_LIST_COMMITTED))
	cp $(SPARE_LIST) $(SPARE_LIST_COMMITTED)

spares-check: $(ECO_DONE)
	$(SPARE_CHECK) --list $(SPARE_LIST_COMMITTED)

# Without the cluster that alone serves the most logic cells, the spread check must fail.
SPARE_CASE_DIR := $(BUILD)/spares-case

spares-case: $(ECO_DONE)
	rm -rf $(SPARE_CASE_DIR)
	mkdir -p $(SPARE_CASE_DIR)
	$(PYTHON) tests/cases/spare_list_edits.py --edit drop-cluster --def $(SPARE_DEF) --lefs '$(strip $(UNIT_LEFS))' \
	  --max-distance $(SPARE_MAX_DISTANCE) $(SPARE_LIST_COMMITTED) $(SPARE_CASE_DIR)/spare_cells.csv
	! $(SPARE_CHECK) --list $(SPARE_CASE_DIR)/spare_cells.csv > $(SPARE_CASE_DIR)/check.log 2>&1
	grep -q '^FAIL distance: worst [0-9.]* um at .*, limit $(SPARE_MAX_DISTANCE) um, [1-9][0-9]* of [0-9]* logic cells beyond it$$' \
	  $(SPARE_CASE_DIR)/check.log
	grep -q '^SPARES FAIL$$' $(SPARE_CASE_DIR)/check.log

# After a metal-only ECO, a list without one spare that the ECO did not use must fail the check of
# the used spares.
spares-case-used: $(ECO_DONE)
	rm -rf $(SPARE_CASE_DIR)/used
	mkdir -p $(SPARE_CASE_DIR)/used
	$(PYTHON) tests/cases/spare_list_edits.py --edit drop-spare $(SPARE_LIST_COMMITTED) $(SPARE_CASE_DIR)/used/spare_cells.csv
	! $(SPARE_CHECK) --list $(SPARE_CASE_DIR)/used/spare_cells.csv > $(SPARE_CASE_DIR)/used/check.log 2>&1
	grep -q '^FAIL used: used spare spare_[0-9]*_[0-9]* still has [A-Z0-9]* on its cluster.s tie net spare_[0-9]*_low$$' \
	  $(SPARE_CASE_DIR)/used/check.log
	grep -q '^SPARES FAIL$$' $(SPARE_CASE_DIR)/used/check.log

# With the spare list given, the scan trace must still find a functional flop taken off its chain,
# and must refuse a list that names a functional flop as a spare.
scan-case-spare: $(PLACED_NETLIST)
	rm -rf $(SCAN_CASE_DIR)/spare
	$(PYTHON) tests/cases/scan_netlist_edits.py --edit unchain $< $(SCAN_CASE_DIR)/spare/unchain/final.v
	! $(SCAN_TRACE) --spares $(SPARE_LIST_COMMITTED) --netlist $(SCAN_CASE_DIR)/spare/unchain/final.v \
	  --out $(SCAN_CASE_DIR)/spare/unchain > $(SCAN_CASE_DIR)/spare/unchain/trace.log 2>&1
	grep -q '^SCAN FAIL: 1 flops are on no chain, such as ' $(SCAN_CASE_DIR)/spare/unchain/trace.log
	$(PYTHON) tests/cases/spare_list_edits.py --edit add-flop --netlist $< $(SPARE_LIST_COMMITTED) \
	  $(SCAN_CASE_DIR)/spare/functional/spare_cells.csv
	! $(SCAN_TRACE) --spares $(SCAN_CASE_DIR)/spare/functional/spare_cells.csv --netlist $< \
	  --out $(SCAN_CASE_DIR)/spare/functional > $(SCAN_CASE_DIR)/spare/functional/trace.log 2>&1
	grep -q '^SCAN FAIL: spare .* is not tied off: ' $(SCAN_CASE_DIR)/spare/functional/trace.log
