# FRAME NUMBER THROUGH THE WRAP, AT THE PORTS
# The whole patched top (the files of designs/rdi_eco1.json, with the SRAM and clock-gate models of
# sim/) in one long run of short frames with one hypothesis each, so that FRAME counts 0 to 255 and
# wraps to 0 after the core reset, with every detection beat checked against the patched model.
# The run passes when its last verdict is FRAME WRAP PASS; its log gives the starts, the beats
# checked, the wraps and the run time. The bad case holds FRAME's bit 7 at 0 in the detection output
# and must fail at the 129th start, which only a run past frame 127 reaches.
.PHONY: frame-wrap frame-wrap-case

FRAME_WRAP_TOP := rdi_frame_wrap_tb
FRAME_WRAP_DESIGN := designs/rdi_eco1.json
read_frame_wrap_design = python3 -c 'import json, sys; d = json.load(open("$(FRAME_WRAP_DESIGN)")); print(eval(sys.argv[1]))'
FRAME_WRAP_RTL := $(shell $(read_frame_wrap_design) '" ".join(d["files"])')
FRAME_WRAP_MODEL := $(shell $(read_frame_wrap_design) 'd["model"]')
FRAME_WRAP_PERIOD := $(shell $(read_frame_wrap_design) 'd["clocks"][0]["period_ns"]')
FRAME_WRAP_BENCH := tests/frame_wrap/rdi_frame_wrap_tb.sv
FRAME_WRAP_SOURCES := $(wildcard sim/*.sv) $(FRAME_WRAP_RTL) $(FRAME_WRAP_MODEL) $(FRAME_WRAP_BENCH)
FRAME_WRAP_STARTS := 260
FRAME_WRAP_SEED := 1
FRAME_WRAP_ARGS := +starts=$(FRAME_WRAP_STARTS) +seed=$(FRAME_WRAP_SEED) +period_ns=$(FRAME_WRAP_PERIOD)
FRAME_WRAP_DIR := build/eco1/frame-wrap
FRAME_WRAP_CASE_DIR := build/eco1/frame-wrap-case
FRAME_WRAP_STAMPS := build/eco1/stamps
FRAME_WRAP_CASE_RTL := $(ECO_SRC)/rtl/rdi_detect.sv
FRAME_WRAP_CASE_COPY := $(FRAME_WRAP_CASE_DIR)/$(notdir $(FRAME_WRAP_CASE_RTL))
FRAME_WRAP_CASE_PATCH := tests/cases/frame_bit7_stuck.patch

$(shell mkdir -p $(FRAME_WRAP_STAMPS))

# No recipe here, since the ECO levels give the patched files an empty one.
$(FRAME_WRAP_RTL) $(FRAME_WRAP_MODEL): $(ECO_SRC)/applied

frame-wrap: $(FRAME_WRAP_DIR)/run.log
	grep -E '^(starts|run time) ' $<

$(FRAME_WRAP_STAMPS)/frame-wrap.sha256: $(FRAME_WRAP_SOURCES) $(FRAME_WRAP_DESIGN) tests/frame_wrap/frame_wrap.mk tools/flow.mk FORCE
	$(call stamp,$(SIMULATION_VERSION) $(FRAME_WRAP_ARGS))

$(FRAME_WRAP_DIR)/obj/$(FRAME_WRAP_TOP): $(FRAME_WRAP_STAMPS)/frame-wrap.sha256
	rm -rf $(FRAME_WRAP_DIR)
	mkdir -p $(FRAME_WRAP_DIR)
	$(call build_bench,$(FRAME_WRAP_TOP),$(FRAME_WRAP_DIR),$(FRAME_WRAP_SOURCES))

$(FRAME_WRAP_DIR)/run.log: $(FRAME_WRAP_DIR)/obj/$(FRAME_WRAP_TOP)
	t0=$$(date +%s.%N); \
	  $< $(FRAME_WRAP_ARGS) > $@.run 2>&1 || { tail -20 $@.run; false; }; \
	  awk -v t0=$$t0 -v t1=$$(date +%s.%N) 'BEGIN { printf "run time %.1f s\n", t1 - t0 }' >> $@.run
	! grep -E 'FRAME WRAP (FAIL|ERROR)|%Error|%Fatal|Assertion failed' $@.run
	test "$$(grep '^FRAME WRAP ' $@.run | tail -1)" = "FRAME WRAP PASS"
	grep -q '^starts [0-9]*, frames received [0-9]*, beats checked [0-9]*, wraps [1-9]' $@.run
	mv $@.run $@

frame-wrap-case: $(FRAME_WRAP_CASE_RTL) $(FRAME_WRAP_SOURCES)
	rm -rf $(FRAME_WRAP_CASE_DIR)
	mkdir -p $(FRAME_WRAP_CASE_DIR)
	patch -s -F0 -o - $(FRAME_WRAP_CASE_RTL) $(FRAME_WRAP_CASE_PATCH) > $(FRAME_WRAP_CASE_COPY)
	$(call build_bench,$(FRAME_WRAP_TOP),$(FRAME_WRAP_CASE_DIR),$(patsubst $(FRAME_WRAP_CASE_RTL),$(FRAME_WRAP_CASE_COPY),$(FRAME_WRAP_SOURCES))) > /dev/null
	! $(FRAME_WRAP_CASE_DIR)/obj/$(FRAME_WRAP_TOP) $(FRAME_WRAP_ARGS) > $(FRAME_WRAP_CASE_DIR)/sim.log 2>&1
	grep -q '^FRAME WRAP FAIL: start 129 since the core reset, bin 0: FRAME 0, the model expects 128$$' $(FRAME_WRAP_CASE_DIR)/sim.log
	grep -q '^start 128 since the core reset: FRAME 127, ' $(FRAME_WRAP_CASE_DIR)/sim.log
