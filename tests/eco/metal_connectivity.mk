# METAL-ONLY ECO CONNECTIVITY
# Every net that a metal-only ECO touched must be one body joining all its pins, with its wires
# joined as the extraction joins them and the wires on loops taken out (scripts/eco_connectivity.py).
# The rules read the built layout and build nothing, so make gds comes first. The bad case is net59
# as the splice wrote it in the ECO's first sign-off run, where the extraction split the net. Its
# net59 must pass on the final DEF and fail on the copy.
.PHONY: metal-connectivity metal-connectivity-case

METAL_CONNECTIVITY_DIR := build/metal-connectivity/$(LEVEL)
METAL_CONNECTIVITY = $(PYTHON) scripts/eco_connectivity.py \
  $(foreach lef,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(UNIT_LEFS),--lef $(lef))
METAL_CONNECTIVITY_LEVEL = test -n '$(METAL_ECO)' || { echo '$@: $(LEVEL) is not a metal-only ECO level'; false; }

metal-connectivity:
	$(METAL_CONNECTIVITY_LEVEL)
	$(METAL_CONNECTIVITY) --def $(FINAL_DEF) --base-def $(BASE_BUILD)/flow/final.def --edits $(METAL_EDITS) \
	  --pending tb/pending --key metal-connectivity-$(LEVEL)

metal-connectivity-case:
	$(METAL_CONNECTIVITY_LEVEL)
	rm -rf $(METAL_CONNECTIVITY_DIR)
	mkdir -p $(METAL_CONNECTIVITY_DIR)
	$(PYTHON) tests/cases/net59_split.py $(FINAL_DEF) $(METAL_CONNECTIVITY_DIR)/net59_split.def
	$(METAL_CONNECTIVITY) --def $(FINAL_DEF) --net net59 > $(METAL_CONNECTIVITY_DIR)/final.log
	! $(METAL_CONNECTIVITY) --def $(METAL_CONNECTIVITY_DIR)/net59_split.def --net net59 \
	  > $(METAL_CONNECTIVITY_DIR)/check.log 2>&1
	grep -q '^FAIL net net59: 12 pins, 3 bodies, .* once the wires on loops are out: 1 (rebuffer59/Y); 10 (' \
	  $(METAL_CONNECTIVITY_DIR)/check.log
	grep -qx 'METAL CONNECTIVITY FAIL: 1 of 1 nets, net59' $(METAL_CONNECTIVITY_DIR)/check.log
