# Cieza-CE stepping C0
# C0 is B0's RTL plus its own changes (eco/c0/rtl.patch), built by A0's
# flow at the 1.2 GHz grade with C0's settings and hooks
# (flow/cieza_ce/stepping_c0.tcl) into its own folder, and signed off at
# both grades from one database.

C0_DIR := build/$(TOP)_c0
C0_PATCH := eco/c0/rtl.patch
C0_RTL := $(C0_DIR)/rtl
C0_GRADE := 1200
C0_MAKE = $(MAKE) BUILD_DIR=$(C0_DIR) DESIGN_JSON=design_c0.json RTL_DIR=$(C0_RTL) STEPPING=c0 GRADE=$(C0_GRADE)

.PHONY: rtl_c0 synth_c0 place_c0 cts_c0 grt_c0 final_c0 views_c0 signoff_c0

# Patch a copy of the B0 RTL
# As for B0, a hunk that needs fuzz counts as a failure.
rtl_c0: $(C0_RTL)/.patched

$(C0_DIR)/rtl.sha256: $(B0_RTL)/.patched FORCE
	$(call write_hash,$(C0_PATCH) $(B0_RTL)/.patched $(sort $(wildcard $(B0_RTL)/*.sv)) flow/c0.mk,)

$(C0_RTL)/.patched: $(C0_DIR)/rtl.sha256
	@rm -rf $(C0_RTL) $(C0_RTL).new
	cp -r $(B0_RTL) $(C0_RTL).new
	@rm -f $(C0_RTL).new/.patched
	@if ! patch -d $(C0_RTL).new -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $(C0_PATCH); then \
	  rm -rf $(C0_RTL).new; \
	  echo "rtl_c0: $(C0_PATCH) does not apply cleanly to the B0 RTL"; \
	  exit 1; \
	fi
	mv $(C0_RTL).new $(C0_RTL)
	@cp $< $@
	@echo "rtl_c0: patched RTL in $(C0_RTL)"

# Stages of the C0 chain, each in the C0 folder
synth_c0: rtl_c0
	$(C0_MAKE) synth
place_c0 cts_c0 grt_c0: %_c0: synth_c0
	$(C0_MAKE) $*
final_c0: synth_c0
	$(C0_MAKE) final
views_c0: final_c0
	$(C0_MAKE) views

# SDC of the 1.066 GHz grade beside the views
# The views are written at C0's build grade (1.2 GHz); the other grade's
# constraints differ only in the grade file read first.
C0_VIEWS_SDC := $(foreach mode,func shift,$(C0_DIR)/views/$(TOP)_$(mode)_1066.sdc)
views_c0: $(C0_VIEWS_SDC)
$(C0_DIR)/views/$(TOP)_%_1066.sdc: constraints/cieza_ce_grade_1066.sdc constraints/cieza_ce_%.sdc constraints/cieza_ce_c0_crossing.sdc | final_c0
	@mkdir -p $(@D)
	cat $^ > $@

# C0 sign-off at both grades
# The C0 chain to its views, the command's runs at 1.066 GHz and at 1.2 GHz
# on the one database side by side (about 15 GB each), then C0's own checks: routed layout against the
# floorplan, spares, Vt share, X after reset on C0's RTL, scan shift of the
# final database and the clock-branch report. Every part runs even when
# one before it failed.
signoff_c0: views_c0
	@failed=; \
	mkdir -p build/signoff; \
	signoff run signoff/$(TOP)_c0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_c0 \
	  > build/signoff/$(TOP)_c0.log 2>&1 & run_1066=$$!; \
	signoff run signoff/$(TOP)_c0_1200.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_c0_1200 \
	  > build/signoff/$(TOP)_c0_1200.log 2>&1 & run_1200=$$!; \
	wait $$run_1066 || failed="$$failed sign-off-1066"; \
	wait $$run_1200 || failed="$$failed sign-off-1200"; \
	cat build/signoff/$(TOP)_c0.log build/signoff/$(TOP)_c0_1200.log; \
	$(C0_MAKE) -k check_floorplan check_spares check_vt PLACE_DB=$(C0_DIR)/final/$(TOP).odb || failed="$$failed layout-checks"; \
	DESIGN_JSON=design_c0.json scripts/sim_four_state --out $(C0_DIR)/verify/four_state || failed="$$failed four-state"; \
	scripts/sim_scan --database $(C0_DIR)/final/$(TOP).odb --out $(C0_DIR)/verify/scan || failed="$$failed scan-shift"; \
	$(C0_MAKE) clock_branches STAGE=final || failed="$$failed clock-branches"; \
	if [ -n "$$failed" ]; then echo "signoff_c0: FAIL in$$failed"; exit 1; fi; \
	echo "signoff_c0: PASS"
