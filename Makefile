# Cieza-CE flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := cieza_ce
SPATIAL_COLUMNS ?= 6
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad

# Other column counts build beside the planned one
BUILD_DIR := build/$(TOP)$(if $(filter-out 6,$(SPATIAL_COLUMNS)),_columns$(SPATIAL_COLUMNS))
# The B0 respin's folder: its RTL, synthesis, ECO and views
B0_DIR := build/$(TOP)_b0
export SPATIAL_COLUMNS THREADS BUILD_DIR

# Stepping and speed grade
# A0 and B0 build at the 1.066 GHz grade; C0 builds at 1.2 GHz into its
# own folder (flow/c0.mk). The grade's constraint file sets the period,
# and a stepping's settings (none for A0) join the inputs of every stage,
# so that A0's stages do not depend on C0's files.
GRADE ?= 1066
STEPPING ?= a0
export GRADE STEPPING
GRADE_SDC := constraints/cieza_ce_grade_$(GRADE).sdc
STEPPING_TCL := $(wildcard flow/cieza_ce/stepping_$(STEPPING).tcl)
# A stepping's hook scripts count for the stage that their name gives
# (c0_cts_gates.tcl for cts), so that a change to one reruns that stage
# and those after it, not the stages before.
stage_hooks = $(sort $(wildcard flow/cieza_ce/$(STEPPING)_$(1)_*.tcl))

SETUP := flow/common/platform.tcl flow/cieza_ce/setup.tcl $(GRADE_SDC)
LOAD := $(SETUP) $(STEPPING_TCL) flow/common/design.tcl
SDC := $(GRADE_SDC) constraints/cieza_ce_func.sdc constraints/cieza_ce_shift.sdc $(wildcard constraints/cieza_ce_$(STEPPING)_*.sdc)
DESIGN_JSON ?= design.json
RTL_DIR ?= rtl
export DESIGN_JSON
RTL := $(DESIGN_JSON) $(sort $(wildcard $(RTL_DIR)/*.sv))
NETLIST := $(BUILD_DIR)/synth/$(TOP).v

.PHONY: all synth synth_timing ci signoff signoff_a0 checks_a0 clean FORCE

all: place

# Hash the inputs of a stage
# The hash file changes only when the content does, so a fresh checkout
# with new dates reruns nothing. $(1) lists the files, $(2) the settings.
define write_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis
synth: $(NETLIST)

$(BUILD_DIR)/synth/inputs.sha256: FORCE
	$(call write_hash,flow/cieza_ce/synth.tcl $(SETUP) $(RTL),SPATIAL_COLUMNS=$(SPATIAL_COLUMNS) STEPPING=$(STEPPING))

$(NETLIST): $(BUILD_DIR)/synth/inputs.sha256
	TMPDIR=/tmp $(YOSYS) -q -l $(BUILD_DIR)/synth/synth.log -c flow/cieza_ce/synth.tcl

# Quick timing of the netlist at the slow corner
synth_timing: $(BUILD_DIR)/synth/timing.rpt

$(BUILD_DIR)/synth/timing.sha256: $(NETLIST) FORCE
	$(call write_hash,$(NETLIST) flow/cieza_ce/synth_timing.tcl $(LOAD) $(SDC),)

$(BUILD_DIR)/synth/timing.rpt: $(BUILD_DIR)/synth/timing.sha256
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cieza_ce/synth_timing.tcl 2>&1 | tee $(BUILD_DIR)/synth/timing.log

# Stage NAME reads the result UPSTREAM and runs the first of SCRIPTS, which
# sources the others; the stage writes $(BUILD_DIR)/NAME/$(TOP).odb.
# $(eval $(call openroad_stage,NAME,UPSTREAM,SCRIPTS))
define openroad_stage
.PHONY: $(1)
$(1): $$(BUILD_DIR)/$(1)/$$(TOP).odb

$$(BUILD_DIR)/$(1)/inputs.sha256: $(2) FORCE
	$$(call write_hash,$(2) $(3) $$(LOAD) $$(SDC) $$(call stage_hooks,$(1)),GRADE=$$(GRADE) STEPPING=$$(STEPPING))

$$(BUILD_DIR)/$(1)/$$(TOP).odb: $$(BUILD_DIR)/$(1)/inputs.sha256
	@rm -f $$@
	$$(OPENROAD) -no_init -no_splash -threads $$(THREADS) -exit $$(firstword $(3)) 2>&1 | tee $$(BUILD_DIR)/$(1)/$(1).log
	@test -f $$@ || { echo "$(1): no $$@ written"; exit 1; }
endef

# Floorplan, power grid and placement
$(eval $(call openroad_stage,floorplan,$(NETLIST),flow/cieza_ce/floorplan.tcl flow/cieza_ce/pdn.tcl))
$(eval $(call openroad_stage,place,$(BUILD_DIR)/floorplan/$(TOP).odb,flow/cieza_ce/place.tcl flow/cieza_ce/scan.tcl flow/cieza_ce/spares.tcl))

# Later stages and checks
-include flow/pnr.mk
-include flow/route.mk
-include flow/verify.mk
-include flow/b0.mk
-include flow/eco_b0.mk
-include flow/c0.mk
-include flow/c1.mk
-include flow/c1_signoff.mk
-include flow/c1_verify.mk
-include flow/c2.mk
-include flow/reports.mk

# Checks that run on every landing
ci:
	scripts/ci.sh

# Whole sign-off from a clean checkout, A0, B0, and C0, C1 and C2 at both
# grades
# The builds come first, one after the other: A0's flow to its GDS and
# views, B0's ECO on A0's final database with its views, C0's flow, C1's
# ECO on C0's final database and C2's on C1's, with their views. The
# command then runs on A0 and B0 side by side, and on C0, C1 and C2 at
# both grades side by side (each run takes about 15 GB), and the
# project's own checks follow. Every part runs even when one before it failed, so that
# one run reports all, and the target fails when any part failed.
# SIGNOFF_FLAGS passes --record or --release to every run of the command.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 7
export SIGNOFF_FLAGS SIGNOFF_JOBS
SIGNOFF_RUN = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(1)

signoff:
	@failed=; \
	$(MAKE) final views || failed="$$failed A0-build"; \
	if [ -f $(BUILD_DIR)/final/$(TOP).odb ]; then \
	  $(MAKE) synth_b0 eco_b0 frozen_except_b0 views_b0 || failed="$$failed B0-build"; \
	else \
	  echo "signoff: B0 not built, since A0 has no final database"; failed="$$failed B0-build"; \
	fi; \
	$(MAKE) views_c0 || failed="$$failed C0-build"; \
	if [ -f $(C0_DIR)/final/$(TOP).odb ]; then \
	  $(MAKE) synth_c1 tb_c1 views_c1 frozen_except_c1 || failed="$$failed C1-build"; \
	else \
	  echo "signoff: C1 not built, since C0 has no final database"; failed="$$failed C1-build"; \
	fi; \
	if [ -f $(C1_DIR)/final/$(TOP).odb ]; then \
	  $(MAKE) synth_c2 tb_c2 views_c2 frozen_except_c2 || failed="$$failed C2-build"; \
	else \
	  echo "signoff: C2 not built, since C1 has no final database"; failed="$$failed C2-build"; \
	fi; \
	mkdir -p build/signoff; \
	for pair in "$(TOP) $(TOP)_b0" "$(TOP)_c0 $(TOP)_c0_1200" "$(TOP)_c1 $(TOP)_c1_1200" "$(TOP)_c2 $(TOP)_c2_1200"; do \
	  runs=; \
	  for level in $$pair; do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$$level \
	      > build/signoff/$$level.log 2>&1 & runs="$$runs $$!:$$level"; \
	  done; \
	  for run in $$runs; do wait $${run%%:*} || failed="$$failed $${run#*:}"; done; \
	  for level in $$pair; do cat build/signoff/$$level.log; done; \
	done; \
	$(MAKE) -k checks_a0 checks_b0 checks_c0 checks_c1 checks_c2 || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: A0, B0, and C0, C1 and C2 at both grades pass, the command's runs and the own checks"

# A0's own checks on its final database
checks_a0:
	@failed=; \
	PLACE_DB=$(BUILD_DIR)/final/$(TOP).odb $(MAKE) -k check_floorplan check_spares check_vt || failed="$$failed layout-checks"; \
	$(MAKE) -k clamp_slack four_state scan_sim || failed="$$failed slack-and-simulation"; \
	if [ -n "$$failed" ]; then echo "checks_a0: FAIL in$$failed"; exit 1; fi; \
	echo "checks_a0: PASS"

signoff_a0: final views
	@failed=; \
	$(call SIGNOFF_RUN,$(TOP)) || failed="$$failed sign-off"; \
	$(MAKE) checks_a0 || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff_a0: FAIL in$$failed"; exit 1; fi; \
	echo "signoff_a0: PASS"

clean:
	rm -rf $(BUILD_DIR)

FORCE:
