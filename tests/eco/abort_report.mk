# ABORT REPORTING
# Each bad case is a patched copy of one RTL file of the abort-reporting copy, built with the top
# bench as the sign-off command builds it. The bench must fail the named run with its message.
.PHONY: abort-cases abort-case-event abort-case-flag abort-case-id

ABORT_CASE_DIR := build/eco2/cases
ABORT_BENCH_FILES := $(SIM_MODELS) $(ABORT_SRC)/tb/rdi_model_pkg.sv $(ABORT_SRC)/tb/rdi_tb.sv

# $(call abort_case,NAME,RTL_FILE,PATCH,RUN,MESSAGE)
define abort_case
rm -rf $(ABORT_CASE_DIR)/$(1)
mkdir -p $(ABORT_CASE_DIR)/$(1)
patch -s -o - $(ABORT_SRC)/rtl/$(2) $(3) > $(ABORT_CASE_DIR)/$(1)/$(2)
$(call build_bench,rdi_tb,$(ABORT_CASE_DIR)/$(1),$(SIM_MODELS) $(patsubst $(ABORT_SRC)/rtl/$(2),$(ABORT_CASE_DIR)/$(1)/$(2),$(ABORT_RTL_FILES)) \
  $(ABORT_SRC)/tb/rdi_model_pkg.sv $(ABORT_SRC)/tb/rdi_tb.sv) > /dev/null
$(ABORT_CASE_DIR)/$(1)/obj/rdi_tb +test=$(4) +period_ns=0.88889 > $(ABORT_CASE_DIR)/$(1)/sim.log 2>&1 || true
grep -q '$(5)' $(ABORT_CASE_DIR)/$(1)/sim.log
grep -q '^BENCH FAIL' $(ABORT_CASE_DIR)/$(1)/sim.log
! grep -q '^BENCH PASS' $(ABORT_CASE_DIR)/$(1)/sim.log
endef

ABORT_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rdi_compact_eco2.json"))["files"]))')

abort-cases: abort-case-event abort-case-flag abort-case-id

abort-case-event: $(ABORT_SRC)/applied
	$(call abort_case,event,rdi_frame.sv,tests/cases/abort_sets_format_error.patch,registers,abort in capture: FORMAT_ERROR set by the abort in a frame without a format error)

abort-case-flag: $(ABORT_SRC)/applied
	$(call abort_case,flag,rdi_frame.sv,tests/cases/aborted_bit_not_cleared.patch,registers,detection beat of bin 0: ABORTED (bit 49) is 1$(comma) the model expects 0 for frame 1)

abort-case-id: $(ABORT_SRC)/applied
	$(call abort_case,id,rdi_regs.sv,tests/cases/id_version_old.patch,workload,after power-on: ID reads 52440602$(comma) expected 52440603 with version 03)
