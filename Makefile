SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/flow.mk

THREADS ?= 4
# The layout stages give the same result only at the same thread count, so it is pinned.
LAYOUT_THREADS := 8
LANES ?=
SIGNOFF_HOME ?= /opt/signoff

# LEVELS
# Release 1.0 (level rdi) builds in build/ from design.json. The speed grade at 1.25 GHz (level
# rdi_1250) has its own design description, functional constraints, flow settings, build folder
# and folder of committed hand-off views, so both grades build side by side from one checkout.
# Shift mode runs at 100 MHz in both grades, so they share its constraints.
# Release 1.2 makes the frame-number ECO on each grade's released layout (levels rdi_eco1 and
# rdi_1250_eco1). An ECO level keeps its grade's constraints and flow settings, takes its RTL and
# bench from the patched copy in build/eco1/src, and starts its layout from the grade's final
# database as make rebuilds it.
# Release 1.3 is the compact derivative (level rdi_compact): release 1.2's function from the same
# patched copy, laid out afresh in a smaller die with its own floorplan, flow settings, build
# folder and hand-off views. It keeps release 1.0's clocks and constraints.
# Release 1.4 reports aborts apart from format errors by a metal-only ECO on the compact layout
# (level rdi_compact_eco2). Its RTL and bench come from a second patch on top of the first, in
# build/eco2/src, and its layout from rdi_compact's final layout with spare cells rewired.
# Release 1.5 is the low-power derivative (level rdi_compact_lp): release 1.4's function with a
# third patch, the power patch, in build/lp/src, laid out afresh in release 1.3's die with release
# 1.3's pins and straps.
LEVEL ?= rdi
ECO_LEVELS := rdi_eco1 rdi_1250_eco1
BASE_LEVEL := $(patsubst %_eco1,%,$(LEVEL))
ifeq ($(LEVEL),rdi)
BUILD := build
DESIGN := design.json
FUNC_SDC := constraints/rdi_func.sdc
HANDOFF_COMMITTED := handoff
LEVEL_FLOW_CONFIG :=
UNIT_IMAGE := runs/units.png
else ifeq ($(LEVEL),rdi_compact)
BUILD := build/$(LEVEL)
DESIGN := designs/$(LEVEL).json
FUNC_SDC := constraints/rdi_func.sdc
HANDOFF_COMMITTED := handoff/$(LEVEL)
LEVEL_FLOW_CONFIG := flow/$(LEVEL).tcl
UNIT_IMAGE := runs/units_$(LEVEL).png
PATCHED_SOURCES := 1
else ifeq ($(LEVEL),rdi_compact_lp)
BUILD := build/$(LEVEL)
DESIGN := designs/$(LEVEL).json
FUNC_SDC := constraints/rdi_func.sdc
HANDOFF_COMMITTED := handoff/$(LEVEL)
LEVEL_FLOW_CONFIG := flow/$(LEVEL).tcl
UNIT_IMAGE := runs/units_$(LEVEL).png
PATCHED_SOURCES := 1
else ifeq ($(LEVEL),rdi_compact_eco2)
BUILD := build/$(LEVEL)
DESIGN := designs/$(LEVEL).json
FUNC_SDC := constraints/rdi_func.sdc
HANDOFF_COMMITTED := handoff/$(LEVEL)
LEVEL_FLOW_CONFIG := flow/rdi_compact.tcl
UNIT_IMAGE := runs/units_$(LEVEL).png
PATCHED_SOURCES := 1
ECO_LEVEL := 1
METAL_ECO := 1
BASE_LEVEL := rdi_compact
BASE_BUILD := build/rdi_compact
else
BUILD := build/$(LEVEL)
DESIGN := designs/$(LEVEL).json
FUNC_SDC := constraints/$(BASE_LEVEL)_func.sdc
HANDOFF_COMMITTED := handoff/$(LEVEL)
LEVEL_FLOW_CONFIG := $(if $(filter rdi,$(BASE_LEVEL)),,flow/$(BASE_LEVEL).tcl)
UNIT_IMAGE := runs/units_$(LEVEL).png
# The grade keeps the outline that was fixed from release 1.0's netlist at RTL freeze.
OUTLINE_NETLIST := build/synth/rdi.v
endif
ifneq ($(filter $(LEVEL),$(ECO_LEVELS)),)
ECO_LEVEL := 1
PATCHED_SOURCES := 1
BASE_BUILD := $(if $(filter rdi,$(BASE_LEVEL)),build,build/$(BASE_LEVEL))
endif

# DESIGN
read_design = python3 -c 'import json, re, sys; d = json.load(open("$(DESIGN)")); print(eval(sys.argv[1]))'

TOP := $(shell $(read_design) 'd["top"]')
RTL_FILES := $(shell $(read_design) '" ".join(d["files"])')
BENCH_TOP := $(shell $(read_design) 'd["bench"]["top"]')
BENCH_FILES := $(shell $(read_design) '" ".join(d["bench"]["files"])')
BENCH_PERIOD := $(shell $(read_design) 'd["clocks"][0]["period_ns"]')
CLOCK_PORTS := $(shell $(read_design) '" ".join(c["port"] for c in d["clocks"])')
SIM_MODELS := $(wildcard sim/*.sv)

# Each run is named after its plusargs, with anything but letters, digits and dots turned into
# underscores (+test=workload gives test_workload).
bench_name = re.sub(r"[^A-Za-z0-9.]+", "_", args.replace("+", "").strip())
BENCH_RUNS := $(shell $(read_design) '" ".join($(bench_name) for args in d["bench"]["plusargs"])')
bench_plusargs = $(shell $(read_design) '{$(bench_name): args for args in d["bench"]["plusargs"]}["$(1)"]')

# PATCHED SOURCES
# The ECO's change to the RTL, the model and the benches is one patch, applied to a copy of the
# released files, which stay as they are. The patch must apply exactly, with no fuzz.
ECO_PATCH := eco/frame_number.patch
ECO_SRC := build/eco1/src
ECO_RELEASED_SOURCES := $(wildcard rtl/*.sv tb/*.sv tests/idle/*.sv)

$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_RELEASED_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/idle $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 -F0 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco-sources: $(ECO_SRC)/applied

# The abort-reporting patch applies on top of the frame-number patch, to a copy of that copy.
ABORT_PATCH := eco/abort_report.patch
ABORT_SRC := build/eco2/src

$(ABORT_SRC)/applied: $(ECO_SRC)/applied $(ABORT_PATCH)
	rm -rf $(ABORT_SRC)
	mkdir -p $(ABORT_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ABORT_SRC)/
	patch -d $(ABORT_SRC) -p1 -F0 --no-backup-if-mismatch < $(ABORT_PATCH)
	touch $@

eco2-sources: $(ABORT_SRC)/applied

# The power patch applies on top of both, to a copy of the abort-reporting copy.
POWER_PATCH := eco/power_recovery.patch
POWER_SRC := build/lp/src

$(POWER_SRC)/applied: $(ABORT_SRC)/applied $(POWER_PATCH)
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC)
	cp -r $(ABORT_SRC)/rtl $(ABORT_SRC)/tb $(ABORT_SRC)/tests $(POWER_SRC)/
	patch -d $(POWER_SRC) -p1 -F0 --no-backup-if-mismatch < $(POWER_PATCH)
	touch $@

lp-sources: $(POWER_SRC)/applied

# The power RTL against release 1.4's, where the equivalence checker can read a gate as an enable.
include tools/equiv_rtl.mk

PATCHED_SRC := $(if $(filter rdi_compact_eco2,$(LEVEL)),$(ABORT_SRC),$(if $(filter rdi_compact_lp,$(LEVEL)),$(POWER_SRC),$(ECO_SRC)))

ifdef PATCHED_SOURCES
$(filter $(PATCHED_SRC)/%,$(RTL_FILES) $(BENCH_FILES)) $(PATCHED_SRC)/tests/idle/rdi_idle_tb.sv: $(PATCHED_SRC)/applied ;
endif

# The unit bench of the frame number, with its bad case of the wrap.
include tests/eco/frame_number.mk
include tests/frame_wrap/frame_wrap.mk
include tests/eco/abort_report.mk
include tests/eco/metal_connectivity.mk

SHIFT_SDC := constraints/rdi_shift.sdc
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
# CI places no ECO level, so its early run takes the patched RTL's netlist.
EARLY_INPUT ?= $(if $(ECO_LEVEL),$(BUILD)/synth/$(TOP).v,$(BUILD)/flow/2_place.def)

STAMPS := $(BUILD)/stamps
NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(BUILD)/flow/1_floorplan.odb
PLACED := $(BUILD)/flow/2_place.def
PLACED_NETLIST := $(BUILD)/flow/2_place.v
CTS := $(BUILD)/flow/3_cts.odb
ROUTED := $(BUILD)/flow/4_route.odb
FINAL_DEF := $(BUILD)/flow/final.def
FINAL_GDS := $(BUILD)/flow/final.gds
ECO_DONE := $(BUILD)/flow/6_eco.done
PYTHON ?= $(or $(PYTHON_EXE),python3)

# TARGETS
.PHONY: trial floorplan-case compact compact-eco2 compact-lp grade eco1 grade-eco1 eco-sources eco2-sources lp-sources logic-power logic-power-case eco-record eco-record-committed level-signoff ir-against-release ir-against-release-case released-def released-def-case drc-seeds drc-windows drc-windows-case drc-windows-eco-case metal-eco-cases same-pins same-pins-case shift-crossing-hold shift-crossing-hold-case path-classes sram-slack scan-enable-report scan-enable-case unit-table unit-picture eco-picture unit-map-case handoff handoff-views handoff-check handoff-case scan-sim xprop scan-case-swap scan-case-se xprop-case signoff own-checks all synth floorplan place cts route finish eco gds bench equiv early check ci clean floorplan-check cases

# Level rdi's make also builds the speed grade and both ECO levels.
ifeq ($(LEVEL),rdi)
all: gds bench handoff grade eco1 grade-eco1 compact compact-eco2 compact-lp
else
all: gds bench handoff $(if $(METAL_ECO),$(NETLIST))
endif

# OTHER LEVELS
# Each grade-NAME target is target NAME at level rdi_1250, such as make grade-signoff, each
# eco1-NAME target is NAME at level rdi_eco1, each grade-eco1-NAME is NAME at rdi_1250_eco1, and
# each compact-NAME is NAME at rdi_compact, each compact-eco2-NAME is NAME at rdi_compact_eco2 and
# each compact-lp-NAME is NAME at rdi_compact_lp.
GRADE := rdi_1250

grade:
	$(MAKE) LEVEL=$(GRADE) all

eco1:
	$(MAKE) LEVEL=rdi_eco1 all

grade-eco1:
	$(MAKE) LEVEL=rdi_1250_eco1 all

compact:
	$(MAKE) LEVEL=rdi_compact all

compact-eco2:
	$(MAKE) LEVEL=rdi_compact_eco2 all

compact-eco2-%:
	$(MAKE) LEVEL=rdi_compact_eco2 $*

compact-lp:
	$(MAKE) LEVEL=rdi_compact_lp all

compact-lp-%:
	$(MAKE) LEVEL=rdi_compact_lp $*

compact-%:
	$(MAKE) LEVEL=rdi_compact $*

grade-eco1-%:
	$(MAKE) LEVEL=rdi_1250_eco1 $*

grade-%:
	$(MAKE) LEVEL=$(GRADE) $*

eco1-%:
	$(MAKE) LEVEL=rdi_eco1 $*

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)
cts: $(CTS)
route: $(ROUTED)
finish: $(FINAL_DEF)
eco: $(ECO_DONE)
gds: $(FINAL_GDS)
bench: $(STAMPS)/bench.pass
scan-sim: $(STAMPS)/scan-sim.pass
xprop: $(STAMPS)/xprop.pass
equiv: $(STAMPS)/equiv.pass
early: $(STAMPS)/early.pass

# SCAN SHIFT
# The chains are traced in the final netlist, and every chain is shifted in the simulator with the
# cells modelled from their Liberty.
FINAL_NETLIST := $(BUILD)/flow/final.v
SCAN_DIR := $(BUILD)/scan
SCAN_TRACE = $(PYTHON) tests/scan/scan_chains.py --cell-libs '$(strip $(CELL_LIBS))' \
  --macro-libs '$(MACRO_LIBS)' --bench tests/scan/scan_shift_tb.sv
# A level with spare cells commits their list, and the trace leaves its flops out of the chains.
SPARE_LIST_COMMITTED := $(HANDOFF_COMMITTED)/spare_cells.csv
SCAN_SPARES = $(if $(wildcard $(SPARE_LIST_COMMITTED)),--spares $(SPARE_LIST_COMMITTED))

$(FINAL_NETLIST): $(ECO_DONE)

$(STAMPS)/scan-sim.sha256: $(FINAL_NETLIST) tests/scan/scan_chains.py tests/scan/scan_shift_tb.sv tools/flow.mk $(wildcard $(SPARE_LIST_COMMITTED)) FORCE
	$(call stamp,$(SIMULATION_VERSION) $(SIMULATION_SEED) $(CELL_LIBS) $(MACRO_LIBS))

$(STAMPS)/scan-sim.pass: $(STAMPS)/scan-sim.sha256
	rm -rf $(SCAN_DIR)
	$(SCAN_TRACE) $(SCAN_SPARES) --netlist $(FINAL_NETLIST) --out $(SCAN_DIR)
	$(call simulate,scan_shift_tb,$(SCAN_DIR),$(SCAN_DIR)/files.f) || { tail -20 $(SCAN_DIR)/sim.log; false; }
	grep -qx 'SCAN PASS' $(SCAN_DIR)/sim.log
	touch $@

# FOUR-STATE RESET
XPROP_DIR := $(BUILD)/xprop
XPROP_SOURCES := $(SIM_MODELS) $(RTL_FILES) tests/xprop/xprop_tb.sv

$(STAMPS)/xprop.sha256: $(XPROP_SOURCES) $(DESIGN) tools/flow.mk FORCE
	$(call stamp,$(SIMULATION_VERSION) $(SIMULATION_SEED))

$(STAMPS)/xprop.pass: $(STAMPS)/xprop.sha256
	rm -rf $(XPROP_DIR)
	mkdir -p $(XPROP_DIR)
	readlink -f $(XPROP_SOURCES) > $(XPROP_DIR)/files.f
	$(call simulate,xprop_tb,$(XPROP_DIR),$(XPROP_DIR)/files.f) || { tail -20 $(XPROP_DIR)/sim.log; false; }
	grep -qx 'XPROP PASS' $(XPROP_DIR)/sim.log
	touch $@

# BAD CASES OF THE SIMULATIONS
# A swapped scan input must leave a flop on no chain, a scan enable tied low must corrupt the shifted
# data, and the EVENTS register without its reset must be read as unknown. The scan cases take the
# placed netlist, which CI reaches.
SCAN_CASE_DIR := $(BUILD)/scan-case
XPROP_CASE_DIR := $(BUILD)/xprop-case

scan-case-swap: $(PLACED_NETLIST)
	rm -rf $(SCAN_CASE_DIR)/swap
	$(PYTHON) tests/cases/scan_netlist_edits.py --edit swap-si $< $(SCAN_CASE_DIR)/swap/final.v
	! $(SCAN_TRACE) $(SCAN_SPARES) --netlist $(SCAN_CASE_DIR)/swap/final.v --out $(SCAN_CASE_DIR)/swap > $(SCAN_CASE_DIR)/swap/trace.log 2>&1
	grep -q '^SCAN FAIL: .* on no chain' $(SCAN_CASE_DIR)/swap/trace.log

scan-case-se: $(PLACED_NETLIST)
	rm -rf $(SCAN_CASE_DIR)/se
	$(PYTHON) tests/cases/scan_netlist_edits.py --edit tie-se $< $(SCAN_CASE_DIR)/se/final.v
	$(SCAN_TRACE) $(SCAN_SPARES) --netlist $(SCAN_CASE_DIR)/se/final.v --out $(SCAN_CASE_DIR)/se
	! $(call simulate,scan_shift_tb,$(SCAN_CASE_DIR)/se,$(SCAN_CASE_DIR)/se/files.f)
	grep -q '^SCAN FAIL' $(SCAN_CASE_DIR)/se/sim.log

xprop-case:
	rm -rf $(XPROP_CASE_DIR)
	mkdir -p $(XPROP_CASE_DIR)
	patch -s -o - rtl/rdi_regs.sv tests/cases/regs_events_no_reset.patch > $(XPROP_CASE_DIR)/rdi_regs.sv
	readlink -f $(SIM_MODELS) $(filter-out rtl/rdi_regs.sv,$(RTL_FILES)) $(XPROP_CASE_DIR)/rdi_regs.sv \
	  tests/xprop/xprop_tb.sv > $(XPROP_CASE_DIR)/files.f
	! $(call simulate,xprop_tb,$(XPROP_CASE_DIR),$(XPROP_CASE_DIR)/files.f)
	grep -q 'ctrl_rdata .* while ctrl_ack is high' $(XPROP_CASE_DIR)/sim.log
	grep -q '^XPROP FAIL' $(XPROP_CASE_DIR)/sim.log

include tests/spares/spares.mk
include tests/power/power_breakdown.mk
include tests/drc/drc_markers.mk

# IDLE AND CLOCK GATING
# The extra bench of signoff/rdi.toml (tests/idle), with the runs that its [[extra_bench]] entry
# lists: no lane, window or detection clock rises and the chirp store takes no read while the core
# is idle or capturing. Built here with RDI_IDLE_STATE_CHECK, which also holds the bench's windows
# against the frame control's phase; signoff's mutant runs flatten the RTL, so they build it without.
.PHONY: idle-bench idle-case-lane idle-case-store

IDLE_TOP := rdi_idle_tb
IDLE_DIR := $(BUILD)/idle
IDLE_BENCH_FILES := $(if $(PATCHED_SOURCES),$(PATCHED_SRC)/)tb/rdi_model_pkg.sv $(if $(PATCHED_SOURCES),$(PATCHED_SRC)/)tests/idle/rdi_idle_tb.sv
IDLE_SOURCES := $(SIM_MODELS) $(RTL_FILES) $(IDLE_BENCH_FILES)
read_extra_bench = python3 -c 'import re, sys, tomllib; t = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")); \
  b = [b for b in t["extra_bench"] if b["top"] == "$(IDLE_TOP)"][0]; print(eval(sys.argv[1]))'
IDLE_RUNS := $(shell $(read_extra_bench) '" ".join($(bench_name) for args in b["plusargs"])')
idle_plusargs = $(shell $(read_extra_bench) '{$(bench_name): args for args in b["plusargs"]}["$(1)"]')

idle-bench: $(STAMPS)/idle-bench.pass

$(STAMPS)/idle-bench.sha256: $(IDLE_SOURCES) $(SIGNOFF_CONFIG) $(DESIGN) tools/flow.mk FORCE
	$(call stamp,$(SIMULATION_VERSION) $(IDLE_RUNS) $(BENCH_PERIOD))

$(IDLE_DIR)/obj/$(IDLE_TOP): $(STAMPS)/idle-bench.sha256
	rm -rf $(IDLE_DIR)
	mkdir -p $(IDLE_DIR)
	$(call build_bench,$(IDLE_TOP),$(IDLE_DIR),-DRDI_IDLE_STATE_CHECK $(IDLE_SOURCES))

$(IDLE_DIR)/%.log: $(IDLE_DIR)/obj/$(IDLE_TOP)
	$< $(call idle_plusargs,$*) +period_ns=$(BENCH_PERIOD) > $@.run 2>&1 || { tail -20 $@.run; false; }
	! grep -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' $@.run
	test "$$(grep '^BENCH ' $@.run | tail -1)" = "BENCH PASS"
	mv $@.run $@

$(STAMPS)/idle-bench.pass: $(addprefix $(IDLE_DIR)/,$(addsuffix .log,$(IDLE_RUNS)))
	touch $@

# Each bad case is a patched copy of one RTL file in build/, never in rtl/. The bench, built as
# signoff builds it, must fail with the message of its check.
IDLE_CASE_DIR := $(BUILD)/idle-case

# $(call idle_case,NAME,RTL_FILE,PATCH,MESSAGE)
define idle_case
rm -rf $(IDLE_CASE_DIR)/$(1)
mkdir -p $(IDLE_CASE_DIR)/$(1)
patch -s -o - $(2) $(3) > $(IDLE_CASE_DIR)/$(1)/$(notdir $(2))
$(call build_bench,$(IDLE_TOP),$(IDLE_CASE_DIR)/$(1),$(SIM_MODELS) $(patsubst $(2),$(IDLE_CASE_DIR)/$(1)/$(notdir $(2)),$(RTL_FILES)) $(IDLE_BENCH_FILES)) > /dev/null
! $(IDLE_CASE_DIR)/$(1)/obj/$(IDLE_TOP) +test=frames +period_ns=$(BENCH_PERIOD) > $(IDLE_CASE_DIR)/$(1)/sim.log 2>&1
grep -q '$(4)' $(IDLE_CASE_DIR)/$(1)/sim.log
grep -q '%Error: .*Assertion failed' $(IDLE_CASE_DIR)/$(1)/sim.log
endef

idle-case-lane:
	$(call idle_case,lane,rtl/rdi_engine.sv,tests/cases/lane_clock_on.patch,^BENCH FAIL frames: lane clock u_engine\.g_lane\[5\]\.u_gate\.u_icg rose while the core is idle)

idle-case-store:
	$(call idle_case,store,rtl/rdi_sequencer.sv,tests/cases/sequencer_runs_on.patch,^BENCH FAIL frames: chirp store read: u_engine\.u_store\.g_bank\[[0-7]\]\.u_bank\.u_ram .* while the core is idle)

# Two mutants that the top bench can't see at the ports survive at the release bars: lane 2's test
# enable stuck at 1 and the sequencer's frame end stuck at 0 in its running flag. The idle bench
# must catch both on the level's own sources.
.PHONY: idle-case-survivors

idle-case-survivors: $(if $(PATCHED_SOURCES),$(PATCHED_SRC)/applied)
	$(call idle_case,test_enable,$(filter %/rdi_engine.sv,$(RTL_FILES)),tests/cases/lane2_clock_gate_test_enable.patch,^BENCH FAIL frames: lane clock u_engine\.g_lane\[2\]\.u_gate\.u_icg rose while the core is idle)
	$(call idle_case,frame_end,$(filter %/rdi_sequencer.sv,$(RTL_FILES)),tests/cases/sequencer_frame_end_stuck.patch,^BENCH FAIL frames: chirp store read: u_engine\.u_store\.g_bank\[[0-7]\]\.u_bank\.u_ram .* while the core is idle)

# At rdi_compact_lp the bench also holds the power patch's gates: lane data path and result,
# chirp-store write, sequencer rate and the detection unit's update and stored gates.
include tests/idle/power_gates.mk

# UNITS
# Cells and area by unit of the synthesized netlist, and the final layout drawn by the same units.
# The inputs may come from another build, for example UNIT_NETLIST=/path/to/build/synth/rdi.v.
UNIT_DIR := $(BUILD)/units
UNIT_PLAN ?= $(if $(filter rdi_compact%,$(LEVEL)),compact)
UNIT_NETLIST ?= $(NETLIST)
UNIT_DEF ?= $(FINAL_DEF)
UNIT_LAYOUT_NETLIST ?= $(FINAL_NETLIST)
UNIT_LEFS = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
UNIT_LIBS = --cell-libs '$(strip $(CELL_LIBS))' --macro-libs '$(MACRO_LIBS)'

unit-table: $(UNIT_NETLIST)
	$(PYTHON) scripts/unit_map.py $(UNIT_LIBS) --netlist $< --summary $(dir $<)summary.txt \
	  --out $(UNIT_DIR)/synth.txt

unit-picture: $(UNIT_DEF) $(UNIT_LAYOUT_NETLIST)
	$(PYTHON) scripts/unit_picture.py $(UNIT_LIBS) --lefs '$(strip $(UNIT_LEFS))' --def $(UNIT_DEF) \
	  --netlist $(UNIT_LAYOUT_NETLIST) --image $(UNIT_IMAGE) --out $(UNIT_DIR)/layout.txt $(if $(UNIT_PLAN),--plan $(UNIT_PLAN)) $(if $(UNIT_OVERFLOW),--overflow $(UNIT_OVERFLOW))

# The ECO level's final layout with the cells that the ECO added, the port buffers that it took over
# and the DRC windows that hold the new cells.
ifdef METAL_ECO
eco-picture: $(FINAL_DEF)
	$(PYTHON) scripts/eco_metal_picture.py --start $(BASE_BUILD)/flow/final.def --final $(FINAL_DEF) \
	  --edits $(METAL_EDITS) --lefs '$(strip $(UNIT_LEFS))' --image runs/eco_$(LEVEL).png
else
eco-picture: $(FINAL_DEF)
	$(PYTHON) scripts/eco_picture.py --start $(BASE_BUILD)/flow/final.def --final $(FINAL_DEF) \
	  --patch $(ECO_PATCH_TCL) --lefs '$(strip $(UNIT_LEFS))' --image runs/eco_$(LEVEL).png
endif

# The unit table must fail on a cell without a Liberty area, on an instance named twice, which
# leaves the totals short, and on pins connected by position.
unit-map-case:
	mkdir -p $(UNIT_DIR)
	! $(PYTHON) scripts/unit_map.py $(UNIT_LIBS) --netlist tests/cases/unit_map_no_area.v > $(UNIT_DIR)/case_no_area.log 2>&1
	grep -q '^UNIT MAP FAIL: no Liberty area for cell NAND2xp5_ASAP7_75t_Q' $(UNIT_DIR)/case_no_area.log
	! $(PYTHON) scripts/unit_map.py $(UNIT_LIBS) --netlist tests/cases/unit_map_twice.v > $(UNIT_DIR)/case_twice.log 2>&1
	grep -q '^UNIT MAP FAIL: the table holds 3 cells .* the netlist 4 cells' $(UNIT_DIR)/case_twice.log
	! $(PYTHON) scripts/unit_map.py $(UNIT_LIBS) --netlist tests/cases/unit_map_positional.v > $(UNIT_DIR)/case_positional.log 2>&1
	grep -q '^UNIT MAP FAIL: .* connects pins by position' $(UNIT_DIR)/case_positional.log

# SCAN ENABLE
# The worst paths from scan_en to the scan flops' SE pins and the clock gates' test enables in
# shift mode, setup at SS and hold at FF. With the enable held by case analysis the report must
# find every enable pin untimed.
SCAN_ENABLE_CASE_DIR := $(BUILD)/scan-enable-case

scan-enable-report: $(ECO_DONE)
	env $(LAYOUT_SETTINGS) $(if $(wildcard $(SPARE_LIST_COMMITTED)),SPARE_LIST=$(CURDIR)/$(SPARE_LIST_COMMITTED)) \
	  openroad -exit -no_init -no_splash scripts/scan_enable_report.tcl

scan-enable-case: $(ECO_DONE)
	rm -rf $(SCAN_ENABLE_CASE_DIR)
	mkdir -p $(SCAN_ENABLE_CASE_DIR)
	cat $(SHIFT_SDC) tests/cases/scan_en_held.sdc > $(SCAN_ENABLE_CASE_DIR)/shift.sdc
	! env $(LAYOUT_SETTINGS) SHIFT_SDC_FILE=$(CURDIR)/$(SCAN_ENABLE_CASE_DIR)/shift.sdc SCAN_ENABLE_REPORT=$(CURDIR)/$(SCAN_ENABLE_CASE_DIR)/report.txt \
	  openroad -exit -no_init -no_splash scripts/scan_enable_report.tcl > $(SCAN_ENABLE_CASE_DIR)/run.log 2>&1
	grep -q '^FAIL slow: 6506 enable pins untimed' $(SCAN_ENABLE_CASE_DIR)/report.txt

# DRC WINDOWS
# The drc check samples 53 of the die's 264 windows, and each seed draws others. drc-seeds runs it
# once a seed, each run in its own folder, and drc-windows gives the windows that the whole run and
# the seeded runs checked together, with each run's verdict. A folder without windows must fail.
# At an ECO level it also fails unless some run checked every window that holds a cell added by
# the ECO.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8
DRC_SEED_DIR := build/drc-seeds
DRC_WINDOWS_CASE_DIR := $(BUILD)/drc-windows-case

drc-seeds: $(FINAL_GDS)
	for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j 4 --out $(DRC_SEED_DIR)/$(LEVEL)-$$seed || exit 1; \
	done

# The compact die, also the ECO's on it, is cut into 19 x 11 windows, against the released die's 22 x 12.
DRC_GRID := $(if $(filter rdi_compact%,$(LEVEL)),--die 181.44 103.68 --grid 19 11)

drc-windows:
	$(PYTHON) scripts/drc_windows.py $(DRC_GRID) $(if $(ECO_LEVEL),--$(if $(METAL_ECO),eco-nets,eco) $(BASE_BUILD)/flow/final.def $(FINAL_DEF)) \
	  $(wildcard build/signoff/$(LEVEL)) $(sort $(wildcard $(DRC_SEED_DIR)/$(LEVEL)-[0-9]*/))

# Each check of the metal-only ECO (only the edited nets differ, nothing from V5 up changed, no new
# DRC violation, every edited net connected) must fail on a damaged copy of the ECO's result.
metal-eco-cases: $(ECO_DONE)
	$(PYTHON) scripts/eco_metal.py bad-cases --threads $(THREADS) --base-def $(BASE_BUILD)/flow/final.def --edits $(METAL_EDITS) \
	  --work $(METAL_DIR) > $(METAL_DIR)/bad_cases.log 2>&1 || { tail -5 $(METAL_DIR)/bad_cases.log; false; }
	grep -qx '4 passed, 0 failed' $(METAL_DIR)/bad_cases.log

# At a metal-only ECO, a final layout compared with itself has no changed net and must fail.
drc-windows-eco-case: $(ECO_DONE)
	rm -rf $(DRC_WINDOWS_CASE_DIR)/eco
	mkdir -p $(DRC_WINDOWS_CASE_DIR)/eco/run/drc
	! $(PYTHON) scripts/drc_windows.py $(DRC_GRID) --eco-nets $(FINAL_DEF) $(FINAL_DEF) $(DRC_WINDOWS_CASE_DIR)/eco/run \
	  > $(DRC_WINDOWS_CASE_DIR)/eco/check.log 2>&1
	grep -q '^FAIL no net changed since the start layout$$' $(DRC_WINDOWS_CASE_DIR)/eco/check.log

drc-windows-case:
	rm -rf $(DRC_WINDOWS_CASE_DIR)
	mkdir -p $(DRC_WINDOWS_CASE_DIR)/run/drc
	! $(PYTHON) scripts/drc_windows.py $(DRC_WINDOWS_CASE_DIR)/run > $(DRC_WINDOWS_CASE_DIR)/check.log 2>&1
	grep -q '^FAIL .*/run: no window of the deck found$$' $(DRC_WINDOWS_CASE_DIR)/check.log
	grep -q '^DRC WINDOWS FAIL$$' $(DRC_WINDOWS_CASE_DIR)/check.log

# TRIAL PLACEMENT
# An arrangement of the compact level's chirp store by name (make LEVEL=rdi_compact trial
# ARRANGEMENT=two_channels), taken through placement and the clock tree to global route in its own
# folder, with its unit picture. The flow settings file names the arrangements.
ARRANGEMENT ?= one_channel
TRIAL_DIR := $(BUILD)/trial-$(ARRANGEMENT)
TRIAL_SETTINGS = $(LAYOUT_SETTINGS) RESULTS_DIR=$(CURDIR)/$(TRIAL_DIR) REPORTS_DIR=$(CURDIR)/$(TRIAL_DIR)/reports \
  COMPACT_STORE=$(ARRANGEMENT) LAYOUT_THREADS=$(LAYOUT_THREADS)

trial: $(NETLIST)
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)/reports
	env $(TRIAL_SETTINGS) $(call layout_checked,flow/floorplan.tcl,$(TRIAL_DIR)/floorplan.log)
	env $(TRIAL_SETTINGS) $(call layout_checked,flow/place.tcl,$(TRIAL_DIR)/place.log)
	env $(TRIAL_SETTINGS) $(call layout,flow/cts.tcl,$(TRIAL_DIR)/cts.log)
	env $(TRIAL_SETTINGS) $(call layout,scripts/trial_global_route.tcl,$(TRIAL_DIR)/global_route.log)
	grep -v TAPCELL_ $(TRIAL_DIR)/2_place.v > $(TRIAL_DIR)/2_place_cells.v
	$(MAKE) LEVEL=$(LEVEL) unit-picture UNIT_DEF=$(TRIAL_DIR)/2_place.def UNIT_LAYOUT_NETLIST=$(TRIAL_DIR)/2_place_cells.v \
	  UNIT_IMAGE=$(TRIAL_DIR)/units.png UNIT_DIR=$(TRIAL_DIR)/units UNIT_OVERFLOW=$(TRIAL_DIR)/reports/trial_congestion.rpt UNIT_PLAN=$(if $(filter two_channels,$(ARRANGEMENT)),compact-two-channels,compact)

# PATH CLASSES
# Setup endpoints of functional mode at SS by class, with their count, those within 5% of the
# period and the worst slack, on the placed design.
path-classes: $(PLACED)
	env $(LAYOUT_SETTINGS) openroad -exit -no_init -no_splash scripts/path_classes.tcl

# SRAM PATHS
# The worst paths that start or end at an SRAM, apart from the rest, in each mode: setup at SS and
# hold at FF. The SRAMs' views are typical only, so their figures are estimates.
sram-slack: $(ECO_DONE)
	env $(LAYOUT_SETTINGS) openroad -exit -no_init -no_splash scripts/sram_slack.tcl

# HAND-OFF VIEWS
# GDS, LEF abstract, Liberty at SS and FF, netlist, parasitics and the constraints of both modes.
# Each session reads one corner. A mode's constraints are resolved at SS and then at FF, where the
# file is completed, and each timing view is written from the functional constraints as its
# corner's session applied them.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := rdi.lef rdi_slow.lib rdi_fast.lib rdi_func.sdc rdi_shift.sdc

handoff: $(FINAL_GDS)
	rm -rf $(HANDOFF_DIR)/sdc
	mkdir -p $(HANDOFF_DIR)
	for corner in slow fast; do \
	  for mode in func shift; do \
	    env $(LAYOUT_SETTINGS) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) \
	      $(call layout,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/sdc_$${mode}_$$corner.log); \
	  done; \
	  env $(LAYOUT_SETTINGS) HANDOFF_CORNER=$$corner HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) \
	    $(call layout,flow/handoff.tcl,$(HANDOFF_DIR)/$$corner.log); \
	done
	cp $(FINAL_GDS) $(FINAL_DEF) $(BUILD)/flow/final.v $(BUILD)/flow/final.spef $(HANDOFF_DIR)/

# The committed views in handoff/ are copies of the built ones. After a layout change they are
# written again by this target and committed.
handoff-views: handoff
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_COMMITTED)/

# READ-BACK OF THE HAND-OFF VIEWS
# The block's own port timing comes from the final layout in the layout tool, one mode and corner
# a session. The committed views are then read as an integrator reads them, with the hand-off
# constraints alone, and compared with it (scripts/check_handoff.tcl).
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_BLOCK_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_CHECK_DIR)/block_$(mode)_$(corner).txt))

$(HANDOFF_CHECK_DIR)/block_%.txt: $(ECO_DONE) $(FUNC_SDC) $(SHIFT_SDC) flow/config.tcl scripts/check_handoff.tcl
	mkdir -p $(@D)
	env $(LAYOUT_SETTINGS) LAYOUT_THREADS=$(THREADS) CHECK_SCENE='block $(subst _, ,$*)' \
	  HANDOFF_CHECK_DIR=$(CURDIR)/$(@D) $(call layout_session,scripts/check_handoff.tcl,$(@D)/block_$*.log)

handoff-check: $(HANDOFF_BLOCK_TIMING)
	env $(LAYOUT_SETTINGS) LAYOUT_THREADS=$(THREADS) HANDOFF_VIEWS=$(CURDIR)/$(HANDOFF_COMMITTED) HANDOFF_CHECK_DIR=$(CURDIR)/$(HANDOFF_CHECK_DIR) \
	  openroad -exit -no_init -no_splash scripts/check_handoff.tcl

# A copy of the views with a pin off its edge and a hold arc dropped must fail the read-back.
HANDOFF_CASE_DIR := $(BUILD)/handoff-case

handoff-case: $(HANDOFF_BLOCK_TIMING)
	rm -rf $(HANDOFF_CASE_DIR)
	mkdir -p $(HANDOFF_CASE_DIR)/check
	$(PYTHON) tests/cases/handoff_view_edits.py handoff $(HANDOFF_CASE_DIR)
	cp $(HANDOFF_BLOCK_TIMING) $(HANDOFF_CASE_DIR)/check/
	! env $(LAYOUT_SETTINGS) LAYOUT_THREADS=$(THREADS) HANDOFF_VIEWS=$(CURDIR)/$(HANDOFF_CASE_DIR) \
	  HANDOFF_CHECK_DIR=$(CURDIR)/$(HANDOFF_CASE_DIR)/check \
	  openroad -exit -no_init -no_splash scripts/check_handoff.tcl > $(HANDOFF_CASE_DIR)/check.log 2>&1
	grep -q '^FAIL abstract: det_tvalid on west M4, specified east M4$$' $(HANDOFF_CASE_DIR)/check.log
	grep -q '^FAIL func hold: no arc of the view times spec_tvalid ' $(HANDOFF_CASE_DIR)/check.log
	grep -q '^HANDOFF CHECK FAIL' $(HANDOFF_CASE_DIR)/check.log

# SAME PINS
# The grade must drop into the SoC floorplan made for the released block: its committed abstract
# has the die, the pins and each pin's direction, use, layer and shapes of handoff/rdi.lef, the M9
# supply straps included. A metal-only ECO's abstract is held to its base level's in the same way.
# A copy of that abstract with det_tvalid one M4 track up must fail.
# The metal-only ECO and the low-power derivative keep release 1.3's pins, the others release 1.0's.
SAME_PINS_REFERENCE := $(if $(or $(METAL_ECO),$(filter rdi_compact_lp,$(LEVEL))),handoff/rdi_compact/rdi.lef,handoff/rdi.lef)
SAME_PINS_CASE_DIR := $(BUILD)/same-pins-case

same-pins:
	$(PYTHON) scripts/check_same_pins.py $(SAME_PINS_REFERENCE) $(HANDOFF_COMMITTED)/rdi.lef

same-pins-case:
	rm -rf $(SAME_PINS_CASE_DIR)
	mkdir -p $(SAME_PINS_CASE_DIR)
	$(PYTHON) tests/cases/move_pin.py --pin det_tvalid --shift 0.048 $(SAME_PINS_REFERENCE) $(SAME_PINS_CASE_DIR)/rdi.lef
	! $(PYTHON) scripts/check_same_pins.py $(SAME_PINS_REFERENCE) $(SAME_PINS_CASE_DIR)/rdi.lef > $(SAME_PINS_CASE_DIR)/check.log 2>&1
	grep -q '^FAIL pin det_tvalid: M4 rect (215.916 35.232 216 35.256) in the reference, M4 rect (215.916 35.28 216 35.304) here$$' $(SAME_PINS_CASE_DIR)/check.log
	grep -q '^SAME PINS FAIL: 1 difference$$' $(SAME_PINS_CASE_DIR)/check.log

# SHIFT-MODE CROSSING HOLD
# The worst hold slack at FF in shift mode from core_clk to fabric_clk and back on the final layout,
# held to the released level's 47.1 and 31.2 ps (the compact level's to 31 ps), from which the SoC
# takes up to 31 ps between the two clock pins in test mode. With the core clock pin 40 ps late,
# the check must fail from fabric_clk to core_clk.
SHIFT_CROSSING_CASE_DIR := $(BUILD)/shift-crossing-hold-case

CROSSING_FLOORS := $(if $(filter rdi_compact%,$(LEVEL)),CROSSING_FLOOR_CORE_TO_FABRIC=31.0 CROSSING_FLOOR_FABRIC_TO_CORE=31.0)

shift-crossing-hold: $(ECO_DONE)
	env $(LAYOUT_SETTINGS) $(CROSSING_FLOORS) CROSSING_THREADS=$(THREADS) openroad -exit -no_init -no_splash scripts/shift_crossing_hold.tcl

shift-crossing-hold-case: $(ECO_DONE)
	rm -rf $(SHIFT_CROSSING_CASE_DIR)
	mkdir -p $(SHIFT_CROSSING_CASE_DIR)
	cat $(SHIFT_SDC) tests/cases/shift_clock_offset.sdc > $(SHIFT_CROSSING_CASE_DIR)/shift.sdc
	! env $(LAYOUT_SETTINGS) CROSSING_THREADS=$(THREADS) SHIFT_SDC_FILE=$(CURDIR)/$(SHIFT_CROSSING_CASE_DIR)/shift.sdc \
	  CROSSING_REPORT=$(CURDIR)/$(SHIFT_CROSSING_CASE_DIR)/report.txt \
	  openroad -exit -no_init -no_splash scripts/shift_crossing_hold.tcl > $(SHIFT_CROSSING_CASE_DIR)/run.log 2>&1
	grep -q '^FAIL fabric_clk to core_clk: hold [-+][0-9.]* ps at FF, floor 31.2 ps' $(SHIFT_CROSSING_CASE_DIR)/run.log
	grep -q '^PASS core_clk to fabric_clk: ' $(SHIFT_CROSSING_CASE_DIR)/run.log
	grep -q '^SHIFT CROSSING HOLD FAIL$$' $(SHIFT_CROSSING_CASE_DIR)/run.log

# SIGN-OFF
# The project's own checks of what the command does not measure (SLVT share, floorplan and pin
# edges of the final layout, the clock trees' insertion, skew, port registers and slew, the scan
# shift, the read-back of the committed hand-off views, and the reports of the scan enable and the
# SRAM paths), then the whole sign-off run on the final layout and the hand-off views, which its
# rebuilt check compares with the committed ones.
# The read-back of the hand-off views (every level), the released DEFs (rdi and rdi_1250) and the
# bad cases that need the final layout run here and not in CI.
# make signoff at level rdi takes every level in turn, one sign-off run at a time since each run
# takes about 30 GB. It goes on past a level that fails, and fails at the end if any level did.
# level-signoff, or signoff at another level (make grade-signoff), takes one level.
SIGNOFF_LEVELS := rdi rdi_1250 rdi_eco1 rdi_1250_eco1 rdi_compact rdi_compact_eco2 rdi_compact_lp

# Bad cases on the final layout
SIGNOFF_CASES_rdi := scan-enable-case handoff-case released-def-case shift-crossing-hold-case
SIGNOFF_CASES_rdi_1250 := released-def-case
SIGNOFF_CASES_rdi_compact := spares-case released-def-case
SIGNOFF_CASES_rdi_compact_eco2 := spares-case-used drc-windows-eco-case metal-eco-cases released-def-case metal-connectivity-case
SIGNOFF_CASES_rdi_compact_lp := spares-case logic-power-case

# At the metal-only ECO no layout stage reads the synthesised netlist of the patched RTL, but the
# floorplan check and the sign-off command's equivalence do, so it is made here.
# The low-power level's sign-off also compares its spare list, which only spare-list writes.
level-signoff: $(FINAL_GDS) own-checks handoff $(SIGNOFF_CASES_$(LEVEL)) $(if $(METAL_ECO),eco-record spare-list $(NETLIST)) \
  $(if $(filter rdi_compact_lp,$(LEVEL)),spare-list)
	signoff run $(SIGNOFF_CONFIG)
	$(if $(or $(ECO_LEVEL),$(filter rdi_compact rdi_compact_lp,$(LEVEL))),$(MAKE) LEVEL=$(LEVEL) ir-against-release)
	$(if $(filter rdi_compact_lp,$(LEVEL)),$(MAKE) LEVEL=$(LEVEL) logic-power)

# IR DROP AGAINST THE RELEASE
# An ECO level's static drop on each rail, from its whole sign-off run, must stay at or below its
# grade's released figure, in percent of the supply as the release run (r16) gave them. A miss
# that tb/pending lists under the check's key is reported as open. A report whose drop is above
# its limit must fail.
# The compact level is held to release 1.0's drop in mV, the figure that the SoC's share rests on.
RELEASED_IR_rdi := VDD=1.8136 VSS=1.3337
RELEASED_IR_rdi_1250 := VDD=1.0637 VSS=0.84643
RELEASED_IR_rdi_compact := VDD=12.7 VSS=9.3
RELEASED_IR_rdi_compact_lp := VDD=12.7 VSS=9.3
IR_UNIT := $(if $(filter rdi_compact%,$(LEVEL)),mV,%)
IR_CASE_DIR := $(BUILD)/ir-case

ir-against-release:
	$(PYTHON) scripts/ir_against_release.py --report build/signoff/$(LEVEL)/report.json --unit '$(IR_UNIT)' \
	  $(addprefix --limit ,$(RELEASED_IR_$(BASE_LEVEL))) --pending tb/pending --key ir-against-release-$(LEVEL)

ir-against-release-case:
	mkdir -p $(IR_CASE_DIR)
	! $(PYTHON) scripts/ir_against_release.py --report tests/cases/ir_report.json \
	  $(addprefix --limit ,$(RELEASED_IR_rdi)) > $(IR_CASE_DIR)/check.log 2>&1
	grep -q '^FAIL VDD: 1.8156 % .* released 1.8136 %' $(IR_CASE_DIR)/check.log
	grep -q '^IR AGAINST RELEASE FAIL$$' $(IR_CASE_DIR)/check.log
	! $(PYTHON) scripts/ir_against_release.py --report tests/cases/ir_report.json --unit mV \
	  $(addprefix --limit ,$(RELEASED_IR_rdi_compact)) > $(IR_CASE_DIR)/check_mv.log 2>&1
	grep -q '^FAIL VDD: 12.709 mV .* released 12.700 mV, +0.009 mV$$' $(IR_CASE_DIR)/check_mv.log
	grep -q '^FAIL VSS: 9.336 mV .* released 9.300 mV, +0.036 mV$$' $(IR_CASE_DIR)/check_mv.log

# LOGIC POWER
# The low-power derivative's logic, power_mw less macro_power_mw of its whole sign-off run, must be
# at most 90% of release 1.4's 28.706 mW (runs/r24_power_breakdown.rst). A report without either
# figure must fail.
RELEASED_LOGIC_MW := 28.706
LOGIC_POWER_SHARE := 90
LOGIC_POWER_CASE_DIR := $(BUILD)/logic-power-case

logic-power:
	$(PYTHON) scripts/logic_power.py --report build/signoff/$(LEVEL)/report.json \
	  --released-mw $(RELEASED_LOGIC_MW) --share $(LOGIC_POWER_SHARE)

logic-power-case:
	mkdir -p $(LOGIC_POWER_CASE_DIR)
	! $(PYTHON) scripts/logic_power.py --report tests/cases/power_report_no_macro.json \
	  --released-mw $(RELEASED_LOGIC_MW) --share $(LOGIC_POWER_SHARE) > $(LOGIC_POWER_CASE_DIR)/check.log 2>&1
	grep -q '^FAIL tests/cases/power_report_no_macro.json: the report has no figure macro_power_mw$$' $(LOGIC_POWER_CASE_DIR)/check.log
	grep -q '^LOGIC POWER FAIL$$' $(LOGIC_POWER_CASE_DIR)/check.log

ifeq ($(LEVEL),rdi)
signoff:
	failed=; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) LEVEL=$$level level-signoff || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAILED AT:$$failed"; false; fi; \
	echo "SIGN-OFF PASSED AT: $(SIGNOFF_LEVELS)"
else
signoff: level-signoff
endif

# RELEASED LAYOUTS UNCHANGED
# Level rdi must rebuild to release 1.0's final DEF, level rdi_1250 to release 1.1's, level
# rdi_compact to release 1.3's and level rdi_compact_eco2 to release 1.4's, byte for byte, although
# later levels share the repository with them and the ECO levels start from them. A copy with one
# cell moved by one site must fail the check.
RELEASED_DEF_SHA256_rdi := 255b377d806d51dec9e21f0ec635780f14e5b90bdc0ef644038074c923244137
RELEASED_DEF_SHA256_rdi_1250 := 091328fcd5c42f06a2e9a5092bfacdd3287af2151e58e992591c82711bc7b393
RELEASED_DEF_SHA256_rdi_compact := 2c9dbd4b6302309ac6088ec98c077d72363de7278554196dd78d9146f4b0e616
RELEASED_DEF_SHA256_rdi_compact_eco2 := de3494a67f77b68bd8b3cd6ed2dc22d935fc1533abd5d107ad20792f9eef5f6f
RELEASED_DEF_SHA256 := $(RELEASED_DEF_SHA256_$(LEVEL))
RELEASED_DEF_CASE_DIR := $(BUILD)/released-def-case

# $(call check_released_def,DEF)
define check_released_def
sha=$$(sha256sum < $(1) | cut -d' ' -f1); \
if [ -z "$(RELEASED_DEF_SHA256)" ]; then echo "RELEASED DEF FAIL: level $(LEVEL) has no released DEF"; false; \
elif [ "$$sha" = "$(RELEASED_DEF_SHA256)" ]; then echo "RELEASED DEF PASS: $(1)"; \
else echo "RELEASED DEF FAIL: $(1) has sha256 $$sha, the release has $(RELEASED_DEF_SHA256)"; false; fi
endef

released-def: $(ECO_DONE)
	$(call check_released_def,$(FINAL_DEF))

released-def-case: $(ECO_DONE)
	rm -rf $(RELEASED_DEF_CASE_DIR)
	mkdir -p $(RELEASED_DEF_CASE_DIR)
	$(PYTHON) tests/cases/move_component.py $(FINAL_DEF) $(RELEASED_DEF_CASE_DIR)/final.def
	! { $(call check_released_def,$(RELEASED_DEF_CASE_DIR)/final.def); } > $(RELEASED_DEF_CASE_DIR)/check.log
	grep -q '^RELEASED DEF FAIL: .* has sha256 ' $(RELEASED_DEF_CASE_DIR)/check.log

# Each released grade must rebuild to its release's final DEF. The speed grade and the ECO levels
# must keep release 1.0's pins, and the speed grade and its ECO their shift-mode hold between the
# clocks.
ifeq ($(LEVEL),rdi)
LEVEL_CHECKS := released-def
else ifeq ($(LEVEL),rdi_1250)
LEVEL_CHECKS := released-def same-pins shift-crossing-hold
else ifeq ($(LEVEL),rdi_1250_eco1)
LEVEL_CHECKS := same-pins shift-crossing-hold xprop
else ifeq ($(LEVEL),rdi_compact)
LEVEL_CHECKS := released-def shift-crossing-hold xprop spares-check
else ifeq ($(LEVEL),rdi_compact_eco2)
LEVEL_CHECKS := released-def same-pins shift-crossing-hold xprop spares-check metal-connectivity
else ifeq ($(LEVEL),rdi_compact_lp)
LEVEL_CHECKS := same-pins shift-crossing-hold xprop spares-check idle-bench
else
LEVEL_CHECKS := same-pins xprop frame-number-unit
endif

own-checks: $(FINAL_GDS) $(if $(METAL_ECO),$(NETLIST)) scan-sim scan-enable-report sram-slack handoff-check $(LEVEL_CHECKS)
	tclsh scripts/vt_share.tcl $(FINAL_DEF)
	$(if $(OUTLINE_NETLIST),$(MAKE) LEVEL=rdi synth)
	env $(LAYOUT_SETTINGS) CHECK_LEVEL=$(LEVEL) $(if $(wildcard $(SPARE_LIST_COMMITTED)),SPARE_LIST=$(CURDIR)/$(SPARE_LIST_COMMITTED)) CHECK_DEF=$(CURDIR)/$(FINAL_DEF) $(if $(OUTLINE_NETLIST),OUTLINE_NETLIST=$(CURDIR)/$(OUTLINE_NETLIST)) \
	  openroad -exit scripts/check_floorplan.tcl
	env $(LAYOUT_SETTINGS) CLOCK_MODES='func $(CURDIR)/$(FUNC_SDC) shift $(CURDIR)/$(SHIFT_SDC)' \
	  openroad -exit -no_init scripts/clock_report.tcl

# CONTINUOUS INTEGRATION
# Each level's CI runs the sign-off command on its sources (check), then its CI_TARGETS. The grades
# take the flow through placement with its stops, the floorplan check, equivalence of the placed
# netlist and the early sign-off run on the placed design. Level rdi adds the four-state reset check
# and the bad cases of cases, and the speed grade the pins of its committed abstract. The ECO levels'
# layouts are made only by make signoff, so CI applies the patch and runs the four-state reset check
# and the early sign-off run on the patched RTL's netlist, level rdi_eco1 the unit bench of the
# frame number with its bad case, and level rdi_compact_eco2 the bad cases of the abort-reporting
# bench. Nothing in CI goes past placement: the read-back of the hand-off
# views, the released DEFs and the bad cases on the final layout run in make signoff.
ifeq ($(LEVEL),rdi)
CI_TARGETS := place floorplan-check equiv early xprop cases
else ifeq ($(LEVEL),rdi_compact_eco2)
CI_TARGETS := xprop early abort-cases idle-case-survivors
else ifeq ($(LEVEL),rdi_eco1)
CI_TARGETS := xprop early frame-number-unit frame-number-case frame-wrap frame-wrap-case
else ifeq ($(LEVEL),rdi_compact)
CI_TARGETS := place floorplan-check floorplan-case scan-case-spare equiv early
else ifeq ($(LEVEL),rdi_compact_lp)
CI_TARGETS := place floorplan-check equiv early idle-bench idle-case-power-gates logic-power-case equiv-rtl equiv-rtl-case
else ifdef ECO_LEVEL
CI_TARGETS := xprop early
else
CI_TARGETS := place floorplan-check equiv early same-pins
endif

.PHONY: level-ci ci-flow ci-prepare

level-ci: check ci-flow

ci-flow: $(CI_TARGETS)

# make ci at level rdi first builds what the levels share, the patched copy and rdi's netlist, then
# runs every level's check and ci-flow as parts, three at a time, each with its output and result
# in build/ci. A part makes its targets one after another at THREADS, so three parts take about 12
# threads, more only while a layout stage runs at its pinned count. Parts start in the order of
# CI_PARTS, rdi's flow first because the speed grade's waits for it. A failed part lets the others
# finish, and ci fails at the end.
CI_LEVELS := rdi rdi_1250 rdi_eco1 rdi_1250_eco1 rdi_compact rdi_compact_eco2 rdi_compact_lp
CI_JOBS := 3
CI_DIR := build/ci
CI_PARTS := rdi.ci-flow rdi_compact.ci-flow rdi_compact_lp.ci-flow $(addsuffix .check,$(CI_LEVELS)) \
  $(addsuffix .ci-flow,$(filter-out rdi rdi_compact rdi_compact_lp,$(CI_LEVELS)))

ci-prepare: eco-sources eco2-sources lp-sources synth

ci-part-%:
	@start=$$(date +%s); verdict=passed; \
	$(MAKE) -j1 LEVEL=$(basename $*) $(patsubst .%,%,$(suffix $*)) > $(CI_DIR)/$*.log 2>&1 || verdict=failed; \
	echo "$$verdict $$(( $$(date +%s) - start ))" > $(CI_DIR)/$*.result; \
	echo "CI part $* $$verdict"

# The speed grade's floorplan check makes level rdi's netlist, whose stamp rdi's own flow also
# rewrites, so the two flows never run at once.
ci-part-rdi_1250.ci-flow: | ci-part-rdi.ci-flow

ifeq ($(LEVEL),rdi)
ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	echo rdi.ci-prepare $(CI_PARTS) > $(CI_DIR)/parts
	$(MAKE) ci-part-rdi.ci-prepare
	if grep -q '^passed ' $(CI_DIR)/rdi.ci-prepare.result; then $(MAKE) -j$(CI_JOBS) $(addprefix ci-part-,$(CI_PARTS)); fi
	for part in rdi.ci-prepare $(CI_PARTS); do \
	  echo "==== $$part"; \
	  cat $(CI_DIR)/$$part.log 2>/dev/null || echo "not run"; \
	done
	failed=; \
	for part in rdi.ci-prepare $(CI_PARTS); do \
	  grep -qs '^passed ' $(CI_DIR)/$$part.result || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "CI FAILED AT:$$failed"; false; fi; \
	echo "CI PASSED: rdi.ci-prepare $(CI_PARTS)"
else
ci: level-ci
endif

# The sign-off command is held to THREADS jobs, since CI runs three levels at once.
check: $(if $(PATCHED_SOURCES),$(PATCHED_SRC)/applied)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)

floorplan-check: $(PLACED)
	$(if $(OUTLINE_NETLIST),$(MAKE) LEVEL=rdi synth)
	env $(LAYOUT_SETTINGS) CHECK_LEVEL=$(LEVEL) $(if $(wildcard $(SPARE_LIST_COMMITTED)),SPARE_LIST=$(CURDIR)/$(SPARE_LIST_COMMITTED)) CHECK_DEF=$(CURDIR)/$(PLACED) $(if $(OUTLINE_NETLIST),OUTLINE_NETLIST=$(CURDIR)/$(OUTLINE_NETLIST)) \
	  openroad -exit scripts/check_floorplan.tcl

# The compact level's floorplan check must fail on a placed DEF with the die too large, two pins
# out of release 1.0's order and a row in the west routing gap, and on a netlist far under its
# starting utilization.
FLOORPLAN_CASE_DIR := $(BUILD)/floorplan-case

floorplan-case: $(PLACED)
	rm -rf $(FLOORPLAN_CASE_DIR)
	mkdir -p $(FLOORPLAN_CASE_DIR)
	$(PYTHON) tests/cases/floorplan_edits.py $(PLACED) $(FLOORPLAN_CASE_DIR)/2_place.def
	! env $(LAYOUT_SETTINGS) CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(CURDIR)/$(FLOORPLAN_CASE_DIR)/2_place.def \
	  OUTLINE_NETLIST=$(CURDIR)/tests/cases/unit_map_twice.v openroad -exit scripts/check_floorplan.tcl > $(FLOORPLAN_CASE_DIR)/check.log 2>&1
	grep -q '^FAIL  outline.die: die 201.44 x 103.68 um, 20885.3 um2 (at most 19000)' $(FLOORPLAN_CASE_DIR)/check.log
	grep -q '^FAIL  outline.utilization: ' $(FLOORPLAN_CASE_DIR)/check.log
	grep -q '^FAIL  macros.south.channels: spaces west 4.320 um with rows' $(FLOORPLAN_CASE_DIR)/check.log
	grep -q '^FAIL  pins.order: west edge: spec_tdata\[1\] at place [0-9]*, the reference has spec_tdata\[0\]' $(FLOORPLAN_CASE_DIR)/check.log

# Each own check must fail on its bad case. cases holds those on the sources and the placed design,
# and the ones on the final layout run with make signoff (SIGNOFF_CASES_rdi).
cases: $(PLACED) scan-case-swap scan-case-se xprop-case idle-case-lane idle-case-store unit-map-case \
  same-pins-case drc-windows-case ir-against-release-case
	! tclsh scripts/vt_share.tcl tests/cases/slvt_heavy.v > $(BUILD)/case_slvt.log 2>&1
	! CHECK_DEF=$(CURDIR)/$(PLACED) FLOW_CONFIG=$(CURDIR)/tests/cases/wrong_pin_side.tcl openroad -exit scripts/check_floorplan.tcl > $(BUILD)/case_pin_side.log 2>&1
	grep -Eq "FAIL +settings.pin_edges" $(BUILD)/case_pin_side.log

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/bench $(BUILD)/equiv $(STAMPS)

# STAMPS
# A stamp lists the hashes of a stage's inputs and its settings, and is rewritten only when these
# change. Stages depend on their stamp, so they rerun when an input's content changes and never
# because of a file date alone.
$(shell mkdir -p $(STAMPS))

FORCE:

define stamp
	$(file >$@.new,$(1))
	@sha256sum $(sort $(filter-out FORCE,$^)) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# SYNTHESIS
$(STAMPS)/synth.sha256: $(RTL_FILES) $(FUNC_SDC) $(SIGNOFF_HOME)/sdc.tcl $(DESIGN) tools/flow.mk $(SYNTHESIS_TOOL) FORCE
	$(call stamp,$(SYNTHESIS_VERSION) $(SYNTHESIS_SETTINGS))

$(NETLIST): $(STAMPS)/synth.sha256
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call synthesize,$(@D))
	cat $(@D)/summary.txt

# PLACE AND ROUTE
# Each layout script reads the database of the stage before it and writes its own under build/flow.
LAYOUT_SETTINGS = SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) SDC_FILE=$(CURDIR)/$(FUNC_SDC) \
  SHIFT_SDC_FILE=$(CURDIR)/$(SHIFT_SDC) RESULTS_DIR=$(CURDIR)/$(BUILD)/flow REPORTS_DIR=$(CURDIR)/$(BUILD)/flow/reports$(if \
  $(LEVEL_FLOW_CONFIG), FLOW_LEVEL_CONFIG=$(CURDIR)/$(LEVEL_FLOW_CONFIG))

# $(call layout_stage,NAME,SCRIPT,INPUTS,OUTPUT,RUNNER)
define layout_stage
$(STAMPS)/$(1).sha256: $(3) $(FUNC_SDC) $(SHIFT_SDC) flow/config.tcl $(LEVEL_FLOW_CONFIG) flow/checks.tcl $(2) tools/flow.mk $(LAYOUT_CHECK_HOOK) FORCE
	$$(call stamp,$$(LAYOUT_VERSION) $$(LAYOUT_SETTINGS))

$(4): $(STAMPS)/$(1).sha256
	mkdir -p $$(@D)/reports
	env $$(LAYOUT_SETTINGS) LAYOUT_THREADS=$$(LAYOUT_THREADS) $$(call $(or $(5),layout),$(2),$$(@D)/$(1).log)
endef

# An ECO level has none of these stages: its final views come from the ECO on its grade's layout.
ifndef ECO_LEVEL
$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(NETLIST) flow/scan.tcl,$(FLOORPLAN),layout_checked))
$(eval $(call layout_stage,place,flow/place.tcl,$(FLOORPLAN) flow/scan.tcl flow/spares.tcl,$(PLACED),layout_checked))
$(eval $(call layout_stage,cts,flow/cts.tcl,$(PLACED) flow/spares.tcl,$(CTS)))
$(eval $(call layout_stage,route,flow/route.tcl,$(CTS) flow/spares.tcl,$(ROUTED)))
$(eval $(call layout_stage,finish,flow/finish.tcl,$(ROUTED),$(FINAL_DEF)))
else
$(FINAL_DEF): $(ECO_DONE)
endif

ifndef ECO_LEVEL
# The ECO repairs what extraction shows on the routed design and writes the final views again. Its
# stamp follows the routed database, not the final views that it rewrites.
$(STAMPS)/eco.sha256: $(ROUTED) $(FUNC_SDC) $(SHIFT_SDC) flow/config.tcl $(LEVEL_FLOW_CONFIG) flow/finish.tcl flow/eco.tcl flow/spares.tcl tools/flow.mk FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LAYOUT_SETTINGS))

$(ECO_DONE): $(STAMPS)/eco.sha256 | $(FINAL_DEF)
	env $(LAYOUT_SETTINGS) LAYOUT_THREADS=$(LAYOUT_THREADS) $(call layout,flow/eco.tcl,$(@D)/eco.log)
	sha256sum $(FINAL_DEF) > $@
else ifdef METAL_ECO
# METAL-ONLY ECO
# The change is mapped onto the base layout's spare cells (scripts/eco_abort_map.py), which writes
# the pin moves and a record. The moves are made on the base layout's final DEF, the stubs of pins
# that leave a net are cut, and the new branches are routed on M2 to M5 with every other wire held
# (scripts/eco_metal.py with flow/eco_branches.tcl). The final stage reads the result and writes
# the database, netlist and parasitics without touching a cell or a wire.
BASE_DONE := $(BASE_BUILD)/flow/6_eco.done
BASE_SPARE_LIST := handoff/$(BASE_LEVEL)/spare_cells.csv
METAL_DIR := $(BUILD)/eco
METAL_EDITS := $(METAL_DIR)/edits.json
METAL_DEF := $(METAL_DIR)/metal.def

$(BASE_DONE): FORCE
	$(MAKE) LEVEL=$(BASE_LEVEL) eco

$(STAMPS)/eco-map.sha256: $(BASE_DONE) $(BASE_SPARE_LIST) scripts/eco_abort_map.py FORCE
	$(call stamp,$(BASE_LEVEL) $(CELL_LIBS))

$(METAL_EDITS): $(STAMPS)/eco-map.sha256
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_abort_map.py --netlist $(BASE_BUILD)/flow/final.v --def $(BASE_BUILD)/flow/final.def \
	  --spares $(BASE_SPARE_LIST) --libs '$(strip $(CELL_LIBS))' --out $@ --record $(METAL_DIR)/map.txt

# The branches are routed in up to METAL_ECO_TRIES runs: the DRC check of the spliced DEF (the open
# router's drt::check_drc) must find nothing that the base layout lacks, and each new violation is
# blocked in the scratch design for the next run.
METAL_ECO_TRIES := 6

$(STAMPS)/metal.sha256: $(METAL_EDITS) $(BASE_DONE) flow/config.tcl $(LEVEL_FLOW_CONFIG) flow/eco_branches.tcl flow/eco_drc.tcl scripts/eco_metal.py tools/flow.mk FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LAYOUT_SETTINGS) $(METAL_ECO_ROUTER) $(METAL_ECO_TRIES))

$(METAL_DEF): $(STAMPS)/metal.sha256
	mkdir -p $(@D)/reports
	env $(LAYOUT_SETTINGS) $(PYTHON) scripts/eco_metal.py --tool $(METAL_ECO_ROUTER) --threads $(LAYOUT_THREADS) \
	  --tries $(METAL_ECO_TRIES) --base-def $(BASE_BUILD)/flow/final.def --edits $(METAL_EDITS) --work $(METAL_DIR) --out $@ \
	  2>&1 | tee $(METAL_DIR)/metal.log

$(STAMPS)/eco.sha256: $(METAL_DEF) flow/config.tcl $(LEVEL_FLOW_CONFIG) flow/eco_metal_final.tcl tools/flow.mk FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LAYOUT_SETTINGS))

# The record of the ECO: the spares used with their functions, the pins moved and the nets whose
# wiring changed, by layer. It is committed beside the hand-off views with the list of the spares
# left, and the sign-off command's rebuilt check compares both with their built copies.
METAL_RECORD := $(METAL_DIR)/eco_record.txt

$(METAL_RECORD): $(ECO_DONE) scripts/eco_record.py
	$(PYTHON) scripts/eco_record.py --edits $(METAL_EDITS) --map $(METAL_DIR)/map.txt \
	  --start $(BASE_BUILD)/flow/final.def --final $(FINAL_DEF) --out $@

eco-record: $(METAL_RECORD)

eco-record-committed: $(METAL_RECORD)
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(METAL_RECORD) $(HANDOFF_COMMITTED)/eco_record.txt

$(ECO_DONE): $(STAMPS)/eco.sha256
	cp $(METAL_DEF) $(FINAL_DEF)
	env $(LAYOUT_SETTINGS) LAYOUT_THREADS=$(LAYOUT_THREADS) METAL_ECO_DEF=$(CURDIR)/$(FINAL_DEF) \
	  $(call layout,flow/eco_metal_final.tcl,$(@D)/eco.log)
	sha256sum $(FINAL_DEF) > $@
else
# FUNCTIONAL ECO
# An ECO level starts from its grade's final layout as make rebuilds it, whose final DEF the grade's
# 6_eco.done records. The patch is derived from that layout's netlist and the patched RTL's netlist
# (scripts/eco_patch.py), applied to the database with the new cells placed and routed
# (flow/eco_frame.tcl), and the grade's timing ECO stage then repairs the result and writes the
# final views.
BASE_DONE := $(BASE_BUILD)/flow/6_eco.done
ECO_PATCH_TCL := $(BUILD)/eco/patch.tcl
FRAME_ODB := $(BUILD)/flow/5_frame.odb

$(BASE_DONE): FORCE
	$(MAKE) LEVEL=$(BASE_LEVEL) eco

$(STAMPS)/eco-patch.sha256: $(BASE_DONE) $(NETLIST) scripts/eco_patch.py FORCE
	$(call stamp,$(BASE_LEVEL) $(CELL_LIBS))

$(ECO_PATCH_TCL): $(STAMPS)/eco-patch.sha256
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py --released $(BASE_BUILD)/flow/final.v --patched $(NETLIST) \
	  --libs '$(strip $(CELL_LIBS))' --out $@ --summary $(@D)/summary.txt

$(STAMPS)/frame.sha256: $(BASE_DONE) $(ECO_PATCH_TCL) $(FUNC_SDC) $(SHIFT_SDC) flow/config.tcl $(LEVEL_FLOW_CONFIG) flow/eco_frame.tcl tools/flow.mk FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LAYOUT_SETTINGS))

$(FRAME_ODB): $(STAMPS)/frame.sha256
	mkdir -p $(@D)/reports
	env $(LAYOUT_SETTINGS) LAYOUT_THREADS=$(LAYOUT_THREADS) FRAME_ECO_INPUT=$(CURDIR)/$(BASE_BUILD)/flow/final.odb \
	  FRAME_ECO_PATCH=$(CURDIR)/$(ECO_PATCH_TCL) $(call layout,flow/eco_frame.tcl,$(@D)/frame.log)

$(STAMPS)/eco.sha256: $(FRAME_ODB) $(FUNC_SDC) $(SHIFT_SDC) flow/config.tcl $(LEVEL_FLOW_CONFIG) flow/eco.tcl flow/eco1_repair.tcl flow/spares.tcl tools/flow.mk FORCE
	$(call stamp,$(LAYOUT_VERSION) $(LAYOUT_SETTINGS))

$(ECO_DONE): $(STAMPS)/eco.sha256
	env $(LAYOUT_SETTINGS) LAYOUT_THREADS=$(LAYOUT_THREADS) ECO_INPUT=$(CURDIR)/$(FRAME_ODB) \
	  PRE_REPAIR_TIMING_TCL=$(CURDIR)/flow/eco1_repair.tcl \
	  $(call layout,flow/eco.tcl,$(@D)/eco.log)
	sha256sum $(FINAL_DEF) > $@
endif

$(STAMPS)/gds.sha256: $(ECO_DONE) scripts/stream_gds.py FORCE
	$(call stamp,$(SYNTH_VT))

$(FINAL_GDS): $(STAMPS)/gds.sha256
	SYNTH_VT='$(SYNTH_VT)' $(PYTHON) scripts/stream_gds.py --def $(FINAL_DEF) --out $@

# SIMULATION
# Each entry of the bench's plusargs is one run, which passes when its last verdict is BENCH PASS.
BENCH_DIR := $(BUILD)/bench
BENCH_SOURCES := $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES)

$(STAMPS)/bench.sha256: $(BENCH_SOURCES) $(DESIGN) tools/flow.mk FORCE
	$(call stamp,$(SIMULATION_VERSION) $(BENCH_RUNS) $(BENCH_PERIOD))

$(BENCH_DIR)/obj/$(BENCH_TOP): $(STAMPS)/bench.sha256
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	$(call build_bench,$(BENCH_TOP),$(BENCH_DIR),$(BENCH_SOURCES))

$(BENCH_DIR)/%.log: $(BENCH_DIR)/obj/$(BENCH_TOP)
	$< $(call bench_plusargs,$*) +period_ns=$(BENCH_PERIOD) > $@.run 2>&1 || { tail -20 $@.run; false; }
	! grep -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' $@.run
	test "$$(grep '^BENCH ' $@.run | tail -1)" = "BENCH PASS"
	mv $@.run $@

$(STAMPS)/bench.pass: $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_RUNS)))
	mkdir -p $(@D)
	touch $@

# EQUIVALENCE
# The placed netlist, with its scan chains and repairs, against the RTL, with the synthesis stages
# as hints.
$(PLACED_NETLIST): $(PLACED)

$(STAMPS)/equiv.sha256: $(PLACED_NETLIST) $(RTL_FILES) $(DESIGN) tools/flow.mk FORCE
	$(call stamp,$(EQUIVALENCE_VERSION) $(SYNTH_LIBS) $(LANES))

$(STAMPS)/equiv.pass: $(STAMPS)/equiv.sha256
	$(call check_equivalence,$(BUILD)/equiv,$(PLACED_NETLIST),$(dir $(NETLIST))stages,scan_out,scan_en: 0)
	touch $@

# SIGN-OFF
$(STAMPS)/early.sha256: $(EARLY_INPUT) $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_CONFIG) signoff/$(LEVEL).limits.toml $(DESIGN) FORCE
	$(call stamp,$(shell signoff --version))

$(STAMPS)/early.pass: $(STAMPS)/early.sha256
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)
	touch $@
