# POWER GATES
# Bad cases of the idle bench's checks on the clock gates of the power patch, each a patched copy of
# one RTL file of build/lp/src, built as the sign-off command builds the bench and run on frames.
# The last case is the RTL before the power patch, where the bench must miss the new gates.
.PHONY: idle-case-power-gates

POWER_GATES_MISSING_DIR = $(IDLE_CASE_DIR)/power_gates_missing

ifeq ($(LEVEL),rdi_compact_lp)
idle-case-power-gates: $(POWER_SRC)/applied
	$(call idle_case,store_write_open,$(filter %/rdi_store.sv,$(RTL_FILES)),tests/cases/store_write_gate_open.patch,^BENCH FAIL frames: chirp store write clock u_engine\.u_store\.g_bank\[[0-7]\]\.u_write_gate\.u_icg rose while the core is idle)
	$(call idle_case,store_write_on_read,$(filter %/rdi_store.sv,$(RTL_FILES)),tests/cases/store_write_gate_on_read.patch,^BENCH FAIL frames: chirp store write clock u_engine\.u_store\.g_bank\[[0-7]\]\.u_write_gate\.u_icg rose while the core is processing)
	$(call idle_case,lane_datapath_open,$(filter %/rdi_engine.sv,$(RTL_FILES)),tests/cases/lane_datapath_gate_open.patch,^BENCH FAIL frames: lane data path clock u_engine\.g_lane\[[1-5]\]\.u_datapath_gate\.u_icg rose 12300 times in a frame of 13 hypotheses$(comma) at most 8228)
	$(call idle_case,lane_result_open,$(filter %/rdi_engine.sv,$(RTL_FILES)),tests/cases/lane_result_gate_open.patch,^BENCH FAIL frames: lane result clock u_engine\.g_lane\[[0-5]\]\.u_result_gate\.u_icg rose 1 core cycles after its previous edge)
	$(call idle_case,rate_last_pass,$(filter %/rdi_sequencer.sv,$(RTL_FILES)),tests/cases/sequencer_rate_gate_last_pass.patch,^BENCH FAIL frames: sequencer rate clock u_engine\.u_sequencer\.u_rate_gate\.u_icg rose 2 times in a frame of 6 hypotheses$(comma) expected 3)
	rm -rf $(POWER_GATES_MISSING_DIR)
	mkdir -p $(POWER_GATES_MISSING_DIR)
	$(call build_bench,$(IDLE_TOP),$(POWER_GATES_MISSING_DIR),$(SIM_MODELS) $(patsubst $(POWER_SRC)/%,$(ABORT_SRC)/%,$(RTL_FILES)) $(IDLE_BENCH_FILES)) > /dev/null
	! $(POWER_GATES_MISSING_DIR)/obj/$(IDLE_TOP) +test=frames +period_ns=$(BENCH_PERIOD) > $(POWER_GATES_MISSING_DIR)/sim.log 2>&1
	grep -q '^BENCH FAIL frames: probes: 6 lane, 0 lane data path, 0 lane result, 1 window, 0 store write, 0 sequencer, 1 capture and 1 detection clock gates' $(POWER_GATES_MISSING_DIR)/sim.log
else
idle-case-power-gates:
	@echo "idle-case-power-gates: the power gates are in the RTL of LEVEL=rdi_compact_lp only"
	@false
endif
