# RTL EQUIVALENCE OF THE POWER PATCH
# Release 1.4's RTL (ABORT_SRC) against the power patch (POWER_SRC). The checker reads a written
# reference only as the golden side, so each RTL is also synthesized, and each job proves the
# netlist of one side against the reference or the netlist of the other.
.PHONY: equiv-rtl equiv-rtl-top equiv-rtl-case

EQUIV_RTL_DIR ?= build/lp/equiv-rtl
EQUIV_RTL_UNITS := rdi_store rdi_sequencer rdi_detect
EQUIV_RTL_OPEN := tests/cases/datapath_gate_open.patch
EQUIV_RTL_CASE := tests/cases/rate_gate_setup_missing.patch

# SIDES
# $(call equivalence_side,OUTPUT_DIR,TOP,RTL_DIR)
# Registers keep their names and polarity in the netlist, so that the jobs pair them quickly.
define equivalence_side
rm -rf $(1)
mkdir -p $(1)
gatesyn ref --top $(2) $(addprefix --lib ,$(SYNTH_LIBS)) -o $(1)/ref.v --findings $(1)/ref.findings \
  $(3)/*.sv > $(1)/ref.log 2>&1
gatesyn --top $(2) $(addprefix --lib ,$(SYNTH_LIBS)) --registers keep --same-polarity --threads $(THREADS) \
  --stages $(1)/stages -o $(1)/netlist.v $(3)/*.sv > $(1)/synth.log 2>&1
endef

# JOBS
# The scan enable, a port of the power patch's store and sequencer alone, is tied low in the text of
# both sides of a unit's job. The checker refuses a port that one side lacks, also as a constant.
tie_low = -e '1,/^  input/ s/ $(1),//' -e '/^  wire $(1);$$/d' -e "s/^  input $(1);$$/  wire $(1);\n  assign $(1) = 1'b0;/"
copy_tied = $(if $(3),sed $(foreach port,$(3),$(call tie_low,$(port))) $(1) > $(2),cp $(1) $(2))

# $(call equivalence_job,JOB_DIR,TOP,GOLDEN,CANDIDATE,BOXES,CLOCKS,TIED_PORTS,KEYS)
# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below.
define equivalence_job
rm -rf $(1)
mkdir -p $(1)/in
$(call copy_tied,$(3),$(1)/in/golden.v,$(7))
$(call copy_tied,$(4),$(1)/in/candidate.v,$(7))
cp $(5) $(1)/in/golden.v.boxes
printf '%s\n' \
  "input_paths:" \
  "  - ['in/golden.v', 'in/golden.v.boxes']" \
  "  - ['in/candidate.v', 'in/golden.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: $(call quoted_list,$(SYNTH_LIBS))" \
  "mode: replace" \
  "clock: $(call quoted_list,$(6))" \
  $(8) \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIVALENCE_WALL_S)" \
  "report_json: 'report.json'" > $(1)/job.yaml
endef

# $(call check_equivalence_job,JOB_DIR)
define check_equivalence_job
cd "$$(readlink -f $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; false; }
grep 'Verdict: EQUIVALENT (exit 0)' $(1)/eqcheck.log | sed 's|^.*Verdict: |$(patsubst $(EQUIV_RTL_DIR)/%,%,$(1)): |' | cut -c1-160
endef

# JOB KEYS
# The top's reference holds x, which may take any value in the netlist.
UNIT_KEYS := "coarse_cells: true"
TOP_KEYS := "control_rule: off" "constants: {scan_en: 0}"
TOP_REFERENCE_KEYS := "coarse_cells: true" "golden_x: dont_care" $(TOP_KEYS)

# UNITS
# The units whose clock gates all replace an enable exactly, with the power patch as it is. Each
# side's netlist is proven against the other side's reference.
equiv-rtl: equiv-rtl-top $(addprefix equiv-rtl-,$(EQUIV_RTL_UNITS))

equiv-rtl-rdi_%: $(ABORT_SRC)/applied $(POWER_SRC)/applied
	$(call equivalence_side,$(EQUIV_RTL_DIR)/rdi_$*/abort,rdi_$*,$(ABORT_SRC)/rtl)
	$(call equivalence_side,$(EQUIV_RTL_DIR)/rdi_$*/power,rdi_$*,$(POWER_SRC)/rtl)
	$(call equivalence_job,$(EQUIV_RTL_DIR)/rdi_$*/power_netlist_against_abort_rtl,rdi_$*, \
	  $(EQUIV_RTL_DIR)/rdi_$*/abort/ref.v,$(EQUIV_RTL_DIR)/rdi_$*/power/netlist.v, \
	  $(EQUIV_RTL_DIR)/rdi_$*/abort/ref.v.boxes,clk,scan_en,$(UNIT_KEYS))
	$(call check_equivalence_job,$(EQUIV_RTL_DIR)/rdi_$*/power_netlist_against_abort_rtl)
	$(call equivalence_job,$(EQUIV_RTL_DIR)/rdi_$*/abort_netlist_against_power_rtl,rdi_$*, \
	  $(EQUIV_RTL_DIR)/rdi_$*/power/ref.v,$(EQUIV_RTL_DIR)/rdi_$*/abort/netlist.v, \
	  $(EQUIV_RTL_DIR)/rdi_$*/power/ref.v.boxes,clk,scan_en,$(UNIT_KEYS))
	$(call check_equivalence_job,$(EQUIV_RTL_DIR)/rdi_$*/abort_netlist_against_power_rtl)

# WHOLE TOP, DATA PATH GATES OPEN
# The data path gates stop a lane's pipeline where release 1.4 computes values that nothing uses,
# which the checker sees at the chirp store's address pins, since the window drives them from the
# lanes' positions. The top is therefore proven with these gates held open (EQUIV_RTL_OPEN), which
# leaves them to the benches. Each netlist is proven against its own reference, with its stages as
# hints, and the two netlists against each other both ways.
EQUIV_RTL_TOP_DIR = $(EQUIV_RTL_DIR)/$(TOP)

# $(call check_top_equivalence,OUTPUT_DIR,OPEN_RTL_DIR)
define check_top_equivalence
$(call equivalence_side,$(1)/abort,$(TOP),$(ABORT_SRC)/rtl)
$(call equivalence_side,$(1)/open,$(TOP),$(2))
$(call equivalence_job,$(1)/abort_netlist_against_abort_rtl,$(TOP),$(1)/abort/ref.v,$(1)/abort/netlist.v, \
  $(1)/abort/ref.v.boxes,$(CLOCK_PORTS),,$(TOP_REFERENCE_KEYS) "hints: ['in/stages']")
cp -r $(1)/abort/stages $(1)/abort_netlist_against_abort_rtl/in/stages
$(call check_equivalence_job,$(1)/abort_netlist_against_abort_rtl)
$(call equivalence_job,$(1)/open_netlist_against_open_rtl,$(TOP),$(1)/open/ref.v,$(1)/open/netlist.v, \
  $(1)/open/ref.v.boxes,$(CLOCK_PORTS),,$(TOP_REFERENCE_KEYS) "hints: ['in/stages']")
cp -r $(1)/open/stages $(1)/open_netlist_against_open_rtl/in/stages
$(call check_equivalence_job,$(1)/open_netlist_against_open_rtl)
$(call equivalence_job,$(1)/open_netlist_against_abort_netlist,$(TOP),$(1)/abort/netlist.v,$(1)/open/netlist.v, \
  $(1)/abort/ref.v.boxes,$(CLOCK_PORTS),,$(TOP_KEYS))
$(call check_equivalence_job,$(1)/open_netlist_against_abort_netlist)
$(call equivalence_job,$(1)/abort_netlist_against_open_netlist,$(TOP),$(1)/open/netlist.v,$(1)/abort/netlist.v, \
  $(1)/open/ref.v.boxes,$(CLOCK_PORTS),,$(TOP_KEYS))
$(call check_equivalence_job,$(1)/abort_netlist_against_open_netlist)
endef

equiv-rtl-top: $(ABORT_SRC)/applied $(POWER_SRC)/applied
	rm -rf $(EQUIV_RTL_TOP_DIR)
	mkdir -p $(EQUIV_RTL_TOP_DIR)/rtl
	cp $(POWER_SRC)/rtl/*.sv $(EQUIV_RTL_TOP_DIR)/rtl/
	patch -s -o - $(POWER_SRC)/rtl/rdi_engine.sv $(EQUIV_RTL_OPEN) > $(EQUIV_RTL_TOP_DIR)/rtl/rdi_engine.sv
	$(call check_top_equivalence,$(EQUIV_RTL_TOP_DIR),$(EQUIV_RTL_TOP_DIR)/rtl)

# BAD CASE
# With setup left out of the rate gate's enable, the lane rates miss their bases. The sequencer must
# be found unequal at a rate output. The two netlists of the top with the data path gates open must
# not pass either. The checker finds no trace between them, only no proof, so exit 1 and exit 2
# both count.
EQUIV_RTL_CASE_DIR := $(EQUIV_RTL_DIR)/case

# $(call run_failing_job,JOB_DIR)
define run_failing_job
cd "$$(readlink -f $(1))" && { eqcheck --config job.yaml > eqcheck.log 2>&1 && echo 0 || echo $$?; } > exit
endef

equiv-rtl-case: $(ABORT_SRC)/applied $(POWER_SRC)/applied
	rm -rf $(EQUIV_RTL_CASE_DIR)
	mkdir -p $(EQUIV_RTL_CASE_DIR)/rtl
	cp $(POWER_SRC)/rtl/*.sv $(EQUIV_RTL_CASE_DIR)/rtl/
	patch -s -o - $(POWER_SRC)/rtl/rdi_sequencer.sv $(EQUIV_RTL_CASE) > $(EQUIV_RTL_CASE_DIR)/rtl/rdi_sequencer.sv
	$(call equivalence_side,$(EQUIV_RTL_CASE_DIR)/abort,rdi_sequencer,$(ABORT_SRC)/rtl)
	$(call equivalence_side,$(EQUIV_RTL_CASE_DIR)/power,rdi_sequencer,$(EQUIV_RTL_CASE_DIR)/rtl)
	$(call equivalence_job,$(EQUIV_RTL_CASE_DIR)/power_netlist_against_abort_rtl,rdi_sequencer, \
	  $(EQUIV_RTL_CASE_DIR)/abort/ref.v,$(EQUIV_RTL_CASE_DIR)/power/netlist.v, \
	  $(EQUIV_RTL_CASE_DIR)/abort/ref.v.boxes,clk,scan_en,$(UNIT_KEYS))
	$(call run_failing_job,$(EQUIV_RTL_CASE_DIR)/power_netlist_against_abort_rtl)
	test "$$(cat $(EQUIV_RTL_CASE_DIR)/power_netlist_against_abort_rtl/exit)" = 1
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQUIV_RTL_CASE_DIR)/power_netlist_against_abort_rtl/eqcheck.log
	grep -q 'Found difference for PO: \(shift\|phase\)_rate\[[0-9]*\]' $(EQUIV_RTL_CASE_DIR)/power_netlist_against_abort_rtl/eqcheck.log
	mkdir -p $(EQUIV_RTL_CASE_DIR)/top/rtl
	cp $(EQUIV_RTL_CASE_DIR)/rtl/*.sv $(EQUIV_RTL_CASE_DIR)/top/rtl/
	patch -s -o - $(POWER_SRC)/rtl/rdi_engine.sv $(EQUIV_RTL_OPEN) > $(EQUIV_RTL_CASE_DIR)/top/rtl/rdi_engine.sv
	$(call equivalence_side,$(EQUIV_RTL_CASE_DIR)/top/open,$(TOP),$(EQUIV_RTL_CASE_DIR)/top/rtl)
	$(call equivalence_side,$(EQUIV_RTL_CASE_DIR)/top/abort,$(TOP),$(ABORT_SRC)/rtl)
	$(call equivalence_job,$(EQUIV_RTL_CASE_DIR)/top/open_netlist_against_abort_netlist,$(TOP), \
	  $(EQUIV_RTL_CASE_DIR)/top/abort/netlist.v,$(EQUIV_RTL_CASE_DIR)/top/open/netlist.v, \
	  $(EQUIV_RTL_CASE_DIR)/top/abort/ref.v.boxes,$(CLOCK_PORTS),,$(TOP_KEYS))
	$(call run_failing_job,$(EQUIV_RTL_CASE_DIR)/top/open_netlist_against_abort_netlist)
	grep -qx '[12]' $(EQUIV_RTL_CASE_DIR)/top/open_netlist_against_abort_netlist/exit
	grep -q 'Verdict: \(NOT-EQUIVALENT (exit 1)\|INCONCLUSIVE (exit 2)\)' $(EQUIV_RTL_CASE_DIR)/top/open_netlist_against_abort_netlist/eqcheck.log
