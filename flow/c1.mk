# Cieza-CE stepping C1
# C1 is a metal-only respin of C0's routed database under B0's rules. Its
# RTL is C0's RTL plus eco/c1/rtl.patch, and its bench is tb/ plus
# eco/c1/tb.patch; make applies each to a copy, so that tb/ and C0 stay as
# released.

C1_DIR := build/$(TOP)_c1
C1_PATCH := eco/c1/rtl.patch
C1_TB_PATCH := eco/c1/tb.patch
C1_RTL := $(C1_DIR)/rtl
C1_TB := $(C1_DIR)/tb

.PHONY: rtl_c1 tb_c1 synth_c1

# Patch a copy of the C0 RTL
rtl_c1: $(C1_RTL)/.patched

$(C1_DIR)/rtl.sha256: $(C0_RTL)/.patched FORCE
	$(call write_hash,$(C1_PATCH) $(C0_RTL)/.patched $(sort $(wildcard $(C0_RTL)/*.sv)) flow/c1.mk,)

$(C1_RTL)/.patched: $(C1_DIR)/rtl.sha256
	@rm -rf $(C1_RTL) $(C1_RTL).new
	cp -r $(C0_RTL) $(C1_RTL).new
	@rm -f $(C1_RTL).new/.patched
	@if ! patch -d $(C1_RTL).new -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $(C1_PATCH); then \
	  rm -rf $(C1_RTL).new; \
	  echo "rtl_c1: $(C1_PATCH) does not apply cleanly to the C0 RTL"; \
	  exit 1; \
	fi
	mv $(C1_RTL).new $(C1_RTL)
	@cp $< $@
	@echo "rtl_c1: patched RTL in $(C1_RTL)"

# Patch a copy of the bench
tb_c1: $(C1_TB)/.patched

$(C1_DIR)/tb.sha256: FORCE
	$(call write_hash,$(C1_TB_PATCH) $(sort $(shell find tb -type f)) flow/c1.mk,)

$(C1_TB)/.patched: $(C1_DIR)/tb.sha256
	@rm -rf $(C1_TB) $(C1_TB).new
	cp -r tb $(C1_TB).new
	@if ! patch -d $(C1_TB).new -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $(C1_TB_PATCH); then \
	  rm -rf $(C1_TB).new; \
	  echo "tb_c1: $(C1_TB_PATCH) does not apply cleanly to tb/"; \
	  exit 1; \
	fi
	mv $(C1_TB).new $(C1_TB)
	@cp $< $@
	@echo "tb_c1: patched bench in $(C1_TB)"

# Synthesis of the C1 RTL, which sign-off proves the ECO'd layout against
synth_c1: rtl_c1
	$(MAKE) synth BUILD_DIR=$(C1_DIR) DESIGN_JSON=design_c1.json RTL_DIR=$(C1_RTL) STEPPING=c0 GRADE=1200

# The ECO on C0's final database
# Every C1 stage runs with C0's settings and constraints (STEPPING=c0 at
# the 1.2 GHz grade), and C1's crossing file joins them where C1's net
# names exist. The stages hash those files themselves, since this make's
# LOAD and SDC are A0's.
C0_FINAL := $(C0_DIR)/final/$(TOP).odb
C1_ECO_DIR := $(C1_DIR)/eco_c1
C1_PATCHED := $(C1_ECO_DIR)/patched.odb
C1_ECO := $(C1_ECO_DIR)/$(TOP).odb
C1_FINAL := $(C1_DIR)/final/$(TOP).odb
C1_ENV := STEPPING=c0 GRADE=$(C0_GRADE)
C1_LOAD := flow/common/platform.tcl flow/cieza_ce/setup.tcl flow/cieza_ce/stepping_c0.tcl flow/common/design.tcl
C1_SDC := $(foreach grade,1066 1200,constraints/cieza_ce_grade_$(grade).sdc) constraints/cieza_ce_func.sdc \
  constraints/cieza_ce_shift.sdc constraints/cieza_ce_c0_crossing.sdc constraints/cieza_ce_c1_crossing.sdc

.PHONY: eco_c1 eco_c1_files frozen_except_c1

$(C1_PATCHED) $(C1_ECO) $(C1_FINAL): THREADS := 8

eco_c1: final_c0
	$(MAKE) eco_c1_files

eco_c1_files: $(C1_DIR)/final/$(TOP).gds

# Rewire the spares of C0's routed database
$(C1_ECO_DIR)/inputs.sha256: FORCE
	$(call write_hash,$(C0_FINAL) flow/cieza_ce/eco_c1.tcl flow/cieza_ce/eco_spares.tcl flow/cieza_ce/eco_c1_paths.tcl $(C1_LOAD) $(C1_SDC),)

$(C1_PATCHED): $(C1_ECO_DIR)/inputs.sha256
	@rm -f $@
	ECO_DIR=$(C1_ECO_DIR) BUILD_DIR=$(C0_DIR) $(C1_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cieza_ce/eco_c1.tcl 2>&1 | tee $(@D)/eco_c1.log
	@test -f $@ || { echo "eco_c1: no $@ written"; exit 1; }

# Route the touched nets alone and splice them in, as for B0
$(C1_ECO_DIR)/route.sha256: $(C1_PATCHED) FORCE
	$(call write_hash,$(C1_PATCHED) $(C1_ECO_DIR)/kept_vias.txt flow/cieza_ce/eco_route.tcl flow/cieza_ce/eco_splice.tcl $(C1_LOAD) $(C1_SDC),)

$(C1_ECO): $(C1_ECO_DIR)/route.sha256
	@rm -f $@ $(@D)/routed_wires.txt $(@D)/m1_blocks.txt $(@D)/drc_blocks.txt $(@D)/route_again $(@D)/route.log $(@D)/splice.log
	for attempt in 1 2 3 4 5 6 7 8; do \
	  echo "eco_c1: route attempt $$attempt" | tee -a $(@D)/route.log; \
	  ECO_DIR=$(@D) $(C1_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cieza_ce/eco_route.tcl 2>&1 | tee -a $(@D)/route.log || exit 1; \
	  test -f $(@D)/route_again && continue; \
	  ECO_DIR=$(@D) $(C1_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cieza_ce/eco_splice.tcl 2>&1 | tee -a $(@D)/splice.log || exit 1; \
	  test -f $(@D)/route_again || break; \
	done
	@test -f $@ || { echo "eco_c1: no $@ written"; exit 1; }

# Fill and stream the GDS with the A0 stage's script
$(C1_DIR)/final/inputs.sha256: $(C1_ECO) FORCE
	$(call write_hash,$(C1_ECO) flow/cieza_ce/final.tcl $(C1_LOAD) $(C1_SDC),)

$(C1_FINAL): $(C1_DIR)/final/inputs.sha256
	@rm -f $@
	BUILD_DIR=$(C1_DIR) FINAL_FROM=eco_c1 $(C1_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cieza_ce/final.tcl 2>&1 | tee $(@D)/final.log
	@test -f $@ || { echo "eco_c1: no $@ written"; exit 1; }

$(C1_DIR)/final/$(TOP).gds: $(C1_FINAL)
	@test -f $@ || { echo "eco_c1: no $@ written"; exit 1; }

# The frozen check's except list, as for B0
# The list is committed (signoff/cieza_ce_c1_frozen.toml), so that the C1
# configurations read in a checkout without a build, as CI's bench run
# does. This target writes it again from the two final databases; a
# rebuild that changes it shows as a change to the committed file.
frozen_except_c1: eco_c1
	scripts/frozen_except $(C0_FINAL) $(C1_FINAL) $(C1_ECO_DIR)/touched_names.txt > $(C1_ECO_DIR)/frozen_except.toml
	{ echo "# Generated by make frozen_except_c1 (scripts/frozen_except); do not edit."; cat $(C1_ECO_DIR)/frozen_except.toml; } \
	  > signoff/cieza_ce_c1_frozen.toml

# C1's own checks against C0
# Both read the GDS, databases and reports as they stand and build
# nothing, so that a check never starts a stage of the C0 or C1 flow.
.PHONY: check_masks_c1 clock_branches_c1

# C1's GDS against C0's on every mask through M1
# scripts/test_check_masks.py shows the check failing on bad streams.
check_masks_c1:
	@mkdir -p $(C1_DIR)/verify
	$(or $(PYTHON_EXE),python3) scripts/check_masks.py $(C0_DIR)/final/$(TOP).gds $(C1_DIR)/final/$(TOP).gds \
	  --names C0 C1 --report $(C1_DIR)/verify/masks.txt

# C1's clock branches against C0's
# C1's report is timed with C1's hand-off SPEF, which must be no older than
# its final database. Otherwise the report falls back to a placement
# estimate, which the comparison refuses.
clock_branches_c1:
	@for file in $(C1_DIR)/final/$(TOP).odb $(C1_DIR)/views/$(TOP).spef $(C0_DIR)/final/clock_branches.rpt; do \
	  test -f $$file || { echo "clock_branches_c1: no $$file"; exit 1; }; \
	done
	BUILD_DIR=$(C1_DIR) STAGE=final REPORT=$(C1_DIR)/final/clock_branches.rpt $(C1_ENV) $(OPENROAD) -no_init -no_splash \
	  -threads $(THREADS) -exit scripts/clock_branches.tcl 2>&1 | tee $(C1_DIR)/final/clock_branches.log
	@mkdir -p $(C1_DIR)/verify
	python3 scripts/compare_clock_branches.py $(C0_DIR)/final/clock_branches.rpt $(C1_DIR)/final/clock_branches.rpt \
	  --names C0 C1 --report $(C1_DIR)/verify/clock_branches.txt
