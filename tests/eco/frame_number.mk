# FRAME NUMBER
# The frame control of the patched RTL alone, with its own short frames, so the frame number wraps
# several times in a run. Each seed is one run, which passes when its last verdict is FRAME UNIT PASS.
# The bad case counts frames modulo 255 and must fail at the wrap.
.PHONY: frame-number-unit frame-number-case

FRAME_NUMBER_TOP := rdi_frame_number_tb
FRAME_NUMBER_DIR := build/eco1/frame-number
FRAME_NUMBER_CASE_DIR := build/eco1/frame-number-case
FRAME_NUMBER_STAMPS := build/eco1/stamps
FRAME_NUMBER_BENCH := tests/eco/frame_number_tb.sv
FRAME_NUMBER_RTL := $(ECO_SRC)/rtl/rdi_frame.sv
FRAME_NUMBER_SEEDS := 1 2

$(shell mkdir -p $(FRAME_NUMBER_STAMPS))

# No recipe here, since the ECO levels give the patched files an empty one.
$(FRAME_NUMBER_RTL): $(ECO_SRC)/applied

frame-number-unit: $(foreach seed,$(FRAME_NUMBER_SEEDS),$(FRAME_NUMBER_DIR)/seed_$(seed).log)

$(FRAME_NUMBER_STAMPS)/frame-number.sha256: $(FRAME_NUMBER_RTL) $(FRAME_NUMBER_BENCH) tests/eco/frame_number.mk tools/flow.mk FORCE
	$(call stamp,$(SIMULATION_VERSION))

$(FRAME_NUMBER_DIR)/obj/$(FRAME_NUMBER_TOP): $(FRAME_NUMBER_STAMPS)/frame-number.sha256
	rm -rf $(FRAME_NUMBER_DIR)
	mkdir -p $(FRAME_NUMBER_DIR)
	$(call build_bench,$(FRAME_NUMBER_TOP),$(FRAME_NUMBER_DIR),$(FRAME_NUMBER_RTL) $(FRAME_NUMBER_BENCH))

$(FRAME_NUMBER_DIR)/seed_%.log: $(FRAME_NUMBER_DIR)/obj/$(FRAME_NUMBER_TOP)
	$< +seed=$* > $@.run 2>&1 || { tail -20 $@.run; false; }
	! grep -E 'FRAME UNIT FAIL|%Error|%Fatal|Assertion failed' $@.run
	test "$$(grep '^FRAME UNIT ' $@.run | tail -1)" = "FRAME UNIT PASS"
	grep '^seed ' $@.run
	mv $@.run $@

frame-number-case: $(FRAME_NUMBER_RTL)
	rm -rf $(FRAME_NUMBER_CASE_DIR)
	mkdir -p $(FRAME_NUMBER_CASE_DIR)
	patch -s -o - $(FRAME_NUMBER_RTL) tests/cases/frame_number_wrap.patch > $(FRAME_NUMBER_CASE_DIR)/rdi_frame.sv
	$(call build_bench,$(FRAME_NUMBER_TOP),$(FRAME_NUMBER_CASE_DIR),$(FRAME_NUMBER_CASE_DIR)/rdi_frame.sv $(FRAME_NUMBER_BENCH)) > /dev/null
	! $(FRAME_NUMBER_CASE_DIR)/obj/$(FRAME_NUMBER_TOP) +seed=1 > $(FRAME_NUMBER_CASE_DIR)/sim.log 2>&1
	grep -q '^FRAME UNIT FAIL: cycle [0-9]*: frame_number 0, expected 255 (start count 256 since the core reset)$$' $(FRAME_NUMBER_CASE_DIR)/sim.log
	grep -q '%Error: .*Assertion failed' $(FRAME_NUMBER_CASE_DIR)/sim.log
