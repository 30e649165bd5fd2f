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
export SPATIAL_COLUMNS THREADS BUILD_DIR

SETUP := flow/common/platform.tcl flow/cieza_ce/setup.tcl
LOAD := $(SETUP) flow/common/design.tcl
SDC := constraints/cieza_ce_func.sdc constraints/cieza_ce_shift.sdc
DESIGN_JSON ?= design.json
RTL_DIR ?= rtl
export DESIGN_JSON
RTL := $(DESIGN_JSON) $(sort $(wildcard $(RTL_DIR)/*.sv))
NETLIST := $(BUILD_DIR)/synth/$(TOP).v

.PHONY: all synth synth_timing ci signoff clean FORCE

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
	$(call write_hash,flow/cieza_ce/synth.tcl $(SETUP) $(RTL),SPATIAL_COLUMNS=$(SPATIAL_COLUMNS))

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
	$$(call write_hash,$(2) $(3) $$(LOAD) $$(SDC),)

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

# Checks that run on every landing
ci:
	scripts/ci.sh

# Whole sign-off from a clean checkout
# The command judges the final database and GDS; the project's own scripts
# then check the routed layout, the spares, the Vt share, X after reset and
# the scan chains.
signoff: final views
	signoff run signoff/$(TOP).toml
	PLACE_DB=$(BUILD_DIR)/final/$(TOP).odb $(MAKE) check_floorplan check_spares check_vt
	$(MAKE) four_state scan_sim

clean:
	rm -rf $(BUILD_DIR)

FORCE:
