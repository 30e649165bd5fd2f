# Cieza-CE stepping C1: views, own checks and sign-off

.PHONY: views_c1 views_c1_files paths_c1 scan_sim_c1 checks_c1 signoff_c1

# Views of C1 from its final database
# They are written with C0's settings at the 1.2 GHz grade and C1's
# crossing file. C1's abstract must repeat C0's, since the respin keeps
# every pin and every layer through M1.
$(eval $(call hand_off_views,_c1_files,$(C1_DIR),$(C0_DIR)/views/$(TOP).lef,constraints/cieza_ce_c1_crossing.sdc))

views_c1: eco_c1 views_c0
	$(MAKE) $(C1_ENV) views_c1_files

# SDC of each grade beside the views
C1_VIEWS_SDC := $(foreach grade,1066 1200,$(foreach mode,func shift,$(C1_DIR)/views/$(TOP)_$(mode)_$(grade).sdc))
views_c1: $(C1_VIEWS_SDC)
$(C1_DIR)/views/$(TOP)_%_1066.sdc: constraints/cieza_ce_grade_1066.sdc constraints/cieza_ce_%.sdc constraints/cieza_ce_c0_crossing.sdc constraints/cieza_ce_c1_crossing.sdc | eco_c1
	@mkdir -p $(@D)
	cat $^ > $@
$(C1_DIR)/views/$(TOP)_%_1200.sdc: constraints/cieza_ce_grade_1200.sdc constraints/cieza_ce_%.sdc constraints/cieza_ce_c0_crossing.sdc constraints/cieza_ce_c1_crossing.sdc | eco_c1
	@mkdir -p $(@D)
	cat $^ > $@

# Paths through the change at both grades
# The same groups as the ECO's own report, before routing on placement
# estimates and after routing on the views' extracted parasitics, and
# the old groups on C0's routed database for comparison.
C1_PATHS := $(foreach from,start patched final,$(foreach grade,1066 1200,$(C1_DIR)/verify/paths_$(from)_$(grade).txt))
paths_c1: $(C1_PATHS)
$(C1_DIR)/verify/paths_patched_%.txt: $(C1_PATCHED) flow/cieza_ce/c1_paths.tcl flow/cieza_ce/eco_c1_paths.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(C1_DIR) STEPPING=c0 GRADE=$* PATHS_FROM=patched $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/cieza_ce/c1_paths.tcl 2>&1 | tee $(@D)/paths_patched_$*.log
	grep '^eco_c1 paths:' $(@D)/paths_patched_$*.log > $@
$(C1_DIR)/verify/paths_final_%.txt: $(C1_DIR)/views/$(TOP).spef flow/cieza_ce/c1_paths.tcl flow/cieza_ce/eco_c1_paths.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(C1_DIR) STEPPING=c0 GRADE=$* PATHS_FROM=final C1_NETS=$(C1_DIR)/verify/c1_nets_$*.tcl $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/cieza_ce/c1_paths.tcl 2>&1 | tee $(@D)/paths_final_$*.log
	grep '^eco_c1 paths:' $(@D)/paths_final_$*.log > $@
$(C1_DIR)/verify/paths_start_%.txt: $(C1_DIR)/verify/paths_final_%.txt flow/cieza_ce/c1_paths.tcl flow/cieza_ce/eco_c1_paths.tcl
	BUILD_DIR=$(C0_DIR) STEPPING=c0 GRADE=$* PATHS_FROM=start C1_NETS=$(C1_DIR)/verify/c1_nets_$*.tcl $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/cieza_ce/c1_paths.tcl 2>&1 | tee $(@D)/paths_start_$*.log
	grep '^eco_c1 paths:' $(@D)/paths_start_$*.log > $@

# Scan shift through every chain of the C1 database
scan_sim_c1:
	scripts/sim_scan --database $(C1_FINAL) --out $(C1_DIR)/verify/scan

# C1's own checks on its final database
# Masks through M1 against C0's, spares used and left, the floorplan and
# Vt share, X after reset on C1's RTL, scan shift of every chain with the
# three spare flops in place, and clock branches equal to C0's. Every part
# runs even when one before it failed.
checks_c1:
	@failed=; \
	mkdir -p $(C1_DIR)/verify; \
	$(MAKE) check_masks_c1 || failed="$$failed masks"; \
	for check in floorplan spares vt; do \
	  BUILD_DIR=$(C1_DIR) $(C1_ENV) PLACE_DB=$(C1_FINAL) FLOORPLAN_DB=$(C0_DIR)/floorplan/$(TOP).odb USED_SPARES=$(C1_ECO_DIR)/spares.txt \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_$$check.tcl 2>&1 | tee $(C1_DIR)/verify/check_$$check.log \
	    || failed="$$failed $$check"; \
	done; \
	DESIGN_JSON=design_c1.json scripts/sim_four_state --out $(C1_DIR)/verify/four_state || failed="$$failed four-state"; \
	$(MAKE) scan_sim_c1 || failed="$$failed scan-shift"; \
	$(MAKE) clock_branches_c1 || failed="$$failed clock-branches"; \
	if [ -n "$$failed" ]; then echo "checks_c1: FAIL in$$failed"; exit 1; fi; \
	echo "checks_c1: PASS"

# C1 sign-off at both grades
# The C1 chain to its views, the command's runs at 1.066 GHz and at 1.2 GHz
# side by side, then C1's own checks.
signoff_c1: synth_c1 tb_c1 views_c1 frozen_except_c1
	@failed=; \
	mkdir -p build/signoff; \
	$(call SIGNOFF_RUN,$(TOP)_c1) > build/signoff/$(TOP)_c1.log 2>&1 & run_1066=$$!; \
	$(call SIGNOFF_RUN,$(TOP)_c1_1200) > build/signoff/$(TOP)_c1_1200.log 2>&1 & run_1200=$$!; \
	wait $$run_1066 || failed="$$failed sign-off-1066"; \
	wait $$run_1200 || failed="$$failed sign-off-1200"; \
	cat build/signoff/$(TOP)_c1.log build/signoff/$(TOP)_c1_1200.log; \
	$(MAKE) checks_c1 || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff_c1: FAIL in$$failed"; exit 1; fi; \
	echo "signoff_c1: PASS"
