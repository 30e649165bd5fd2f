# Cieza-CE B0 respin

B0_PATCH := eco/b0/rtl.patch
B0_RTL := $(B0_DIR)/rtl
B0_KIT := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

.PHONY: rtl_b0 lint_b0

# Patch a copy of the A0 RTL
# The copy is made again only when the patch, rtl/ or this file changes. A
# hunk that needs fuzz counts as a failure, because its context has moved
# under the patch.
rtl_b0: $(B0_RTL)/.patched

$(B0_DIR)/rtl.sha256: FORCE
	$(call write_hash,$(B0_PATCH) $(sort $(wildcard rtl/*)) flow/b0.mk,)

$(B0_RTL)/.patched: $(B0_DIR)/rtl.sha256
	@rm -rf $(B0_RTL) $(B0_RTL).new
	cp -r rtl $(B0_RTL).new
	@if ! patch -d $(B0_RTL).new -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $(B0_PATCH); then \
	  rm -rf $(B0_RTL).new; \
	  echo "rtl_b0: $(B0_PATCH) does not apply cleanly to rtl/"; \
	  exit 1; \
	fi
	mv $(B0_RTL).new $(B0_RTL)
	@cp $< $@
	@echo "rtl_b0: patched RTL in $(B0_RTL)"

# Lint and elaborate the B0 RTL
lint_b0: rtl_b0
	verilator --lint-only --timescale 1ns/1ps -Wno-SPECIFYIGN --top-module $(TOP) \
	  -GSPATIAL_COLUMNS=$(SPATIAL_COLUMNS) \
	  -v $(B0_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(addprefix tb/models/,$(addsuffix .v,$(shell jq -r '.macros[]' design_b0.json))) \
	  $(shell jq -r '.files[]' design_b0.json)
	@echo "lint_b0: verilator lint clean"
	$(YOSYS) -q -l $(B0_DIR)/elaborate.log -p "read_liberty -lib $(B0_KIT)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
	  $(foreach macro,$(shell jq -r '.macros[]' design_b0.json),read_liberty -lib $(B0_KIT)/lib/NLDM/$(macro).lib;) \
	  read_slang --top $(TOP) -G SPATIAL_COLUMNS=$(SPATIAL_COLUMNS) --keep-hierarchy --ignore-assertions $(shell jq -r '.files[]' design_b0.json); \
	  hierarchy -check -top $(TOP)"
	@echo "lint_b0: read_slang elaborates $(TOP)"
