# LIBRARIES
# Standard cells at the slow corner in each threshold flavour, then the SRAMs, whose views are
# typical only. The first library sets the units (ps and fF).
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

SYNTH_VT ?= LVT SLVT
CELL_LIBS = $(foreach vt,$(SYNTH_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
SYNTH_LIBS = $(strip $(CELL_LIBS)) $(MACRO_LIBS)

# SYNTHESIS
# SLVT is mixed with LVT by price. Raise the leakage price if the share goes over the cap.
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_SLVT_CAP ?= 35

SYNTHESIS_TOOL = tools/synth.tcl
SYNTHESIS_VERSION = $(shell gatesyn --version)
SYNTHESIS_SETTINGS = SYNTH_TOP='$(TOP)' SYNTH_SOURCES='$(RTL_FILES)' SYNTH_LANES='$(LANES)' \
  SYNTH_SDC='$(FUNC_SDC)' SYNTH_SDC_DIR='$(SIGNOFF_HOME)' SYNTH_LIBS='$(SYNTH_LIBS)' \
  SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' SYNTH_SLVT_CAP='$(SYNTH_SLVT_CAP)'

# $(call synthesize,OUTPUT_DIR)
synthesize = env $(SYNTHESIS_SETTINGS) SYNTH_DIR='$(1)' SYNTH_THREADS='$(THREADS)' \
  gatesyn $(SYNTHESIS_TOOL) 2>&1 | tee $(1)/synth.log

# PLACE AND ROUTE
LAYOUT_VERSION = $(shell laypnr --version)

# $(call layout,SCRIPT,LOG)
layout = laypnr -exit -no_init -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1)

# The router of a metal-only ECO's branches, which scripts/eco_metal.py runs in its scratch sessions.
METAL_ECO_ROUTER = laypnr

# $(call layout_session,SCRIPT,LOG)
# A session that only reads a finished layout, such as a timing report, at the shared thread count.
layout_session = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# $(call layout_checked,SCRIPT,LOG)
# The stages through placement stop at anything that the router would otherwise drop or guess,
# such as a constraint that matches nothing, and end with the checks that the hook names. Untimed
# endpoints (STA-9764) are judged by the flow's own check, which allows the reset synchronizer
# inputs and the scan chain heads.
LAYOUT_CHECK_HOOK = tools/hooks/place_checks.tcl
layout_checked = POST_PLACE_TCL=$(CURDIR)/$(LAYOUT_CHECK_HOOK) laypnr --no-guess --allow STA-9764 -exit -no_init -no_splash \
  -threads $(LAYOUT_THREADS) -log $(2) $(1)

# SIMULATION
SIMULATION_VERSION = $(shell poppy --version)

# $(call build_bench,TOP,OUTPUT_DIR,FILES)
build_bench = poppy verilate --binary --timing -Wno-fatal -j $(THREADS) --top-module $(1) \
  -Mdir $(2)/obj -o $(1) $(3) 2>&1 | tee $(2)/build.log

# $(call simulate,TOP,OUTPUT_DIR,FILE_LIST)
# Compiles and runs in one step, in four states with every register unknown at the start, and exits
# non-zero on $error. The log is OUTPUT_DIR/sim.log.
SIMULATION_SEED ?= 1
simulate = poppy sim -f $(3) --top $(1) --seed $(SIMULATION_SEED) --timescale 1ns/1ps \
  --threads $(THREADS) > $(2)/sim.log 2>&1

# EQUIVALENCE
EQUIVALENCE_VERSION = $(shell gatesyn --version; eqcheck --version)
EQUIVALENCE_WALL_S ?= 1800

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(1)))]

# $(call check_equivalence,OUTPUT_DIR,NETLIST,STAGES,REMOVED_PORTS,CONSTANTS)
# A netlist with scan is compared in functional mode: the constants hold the scan enable, and the
# scan outputs, which the RTL ties low, are taken off both sides.
# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in
# the real folder with the reference, the netlist and the stages one folder below. There are two
# clocks, so glitches and crossings are left to the crossing check. The reference holds x from
# reads past the end of vectors, which may take any value in the netlist.
define check_equivalence
rm -rf $(1)
mkdir -p $(1)/in
gatesyn ref --top $(TOP) $(if $(LANES),-G LANES=$(LANES)) $(addprefix --lib ,$(SYNTH_LIBS)) \
  $(addprefix --remove-port ,$(4)) -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_FILES) > $(1)/ref.log 2>&1
sed $(foreach port,$(4),-e 's/^    $(port),$$//' -e 's/^ output \(.*\) $(port);/ wire \1 $(port);/') $(2) > $(1)/in/netlist.v
cp -r $(3) $(1)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(TOP)'" \
  "verilog_design2_top: '$(TOP)'" \
  "liberty_files: $(call quoted_list,$(SYNTH_LIBS))" \
  "mode: replace" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "clock: $(call quoted_list,$(CLOCK_PORTS))" \
  "control_rule: off" \
  $(if $(5),"constants: {$(5)}") \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIVALENCE_WALL_S)" \
  "report_json: 'report.json'" > $(1)/job.yaml
cd "$$(readlink -f $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; false; }
tail -1 $(1)/eqcheck.log
endef
