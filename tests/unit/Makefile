ROOT        := $(abspath ../..)
BUILD       := $(ROOT)/build/engine
LANE_COUNTS ?= 4 5 6
SEEDS       ?= 1 2 3
FRAMES      ?= 4
JOBS        ?= 2

SOURCES := \
  $(ROOT)/sim/ICGx2_ASAP7_75t_L.sv \
  $(ROOT)/sim/fakeram_256x64.sv \
  $(ROOT)/rtl/rdi_clock_gate.sv \
  $(ROOT)/rtl/rdi_sram_256x64.sv \
  $(ROOT)/rtl/rdi_trig.sv \
  $(ROOT)/rtl/rdi_lane.sv \
  $(ROOT)/rtl/rdi_window.sv \
  $(ROOT)/rtl/rdi_store.sv \
  $(ROOT)/rtl/rdi_sequencer.sv \
  $(ROOT)/rtl/rdi_engine.sv \
  $(ROOT)/tests/unit/rdi_engine_tb.sv

RUNS := $(foreach lanes,$(LANE_COUNTS),$(foreach seed,$(SEEDS),run-$(lanes)-$(seed)))

.PHONY: all trig $(RUNS)
all: $(RUNS)

trig:
	python3 $(ROOT)/scripts/trig_table.py $(BUILD)/rdi_trig.sv
	diff -q $(BUILD)/rdi_trig.sv $(ROOT)/rtl/rdi_trig.sv

$(BUILD)/lanes-%/Vrdi_engine_tb: $(SOURCES)
	mkdir -p $(BUILD)/lanes-$*
	verilator --binary --timing -j $(JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module rdi_engine_tb -GLANES=$* --Mdir $(BUILD)/lanes-$* -o Vrdi_engine_tb $(SOURCES) \
	  > $(BUILD)/lanes-$*/build.log 2>&1 || (tail -40 $(BUILD)/lanes-$*/build.log; exit 1)

.SECONDEXPANSION:
$(RUNS): run-%: $(BUILD)/lanes-$$(word 1,$$(subst -, ,$$*))/Vrdi_engine_tb
	$< +seed=$(word 2,$(subst -, ,$*)) +frames=$(FRAMES) > $(BUILD)/run-$*.log 2>&1; \
	  status=$$?; grep -q "^ENGINE TEST PASS" $(BUILD)/run-$*.log && [ $$status -eq 0 ] \
	  || (tail -25 $(BUILD)/run-$*.log; exit 1)
	@echo "run $*: $$(grep 'lane results compared' $(BUILD)/run-$*.log)"
