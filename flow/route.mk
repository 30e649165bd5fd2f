# Cieza-CE clock tree, routing and hand-off views

.PHONY: views

# Routing stages run on eight threads, whatever the rest of the flow uses
ROUTE_STAGES := cts grt route eco vt_swap final
$(foreach stage,$(ROUTE_STAGES),$(BUILD_DIR)/$(stage)/$(TOP).odb): THREADS := 8

# Clock tree, global route, detailed route, repair, fill and GDS
$(eval $(call openroad_stage,cts,$(BUILD_DIR)/place/$(TOP).odb,flow/cieza_ce/cts.tcl flow/cieza_ce/scan_order.tcl))
$(eval $(call openroad_stage,grt,$(BUILD_DIR)/cts/$(TOP).odb,flow/cieza_ce/grt.tcl))
$(eval $(call openroad_stage,route,$(BUILD_DIR)/grt/$(TOP).odb,flow/cieza_ce/route.tcl))
# Extract the routed design and swap thresholds on its setup misses
# A0's chain leaves the post-route repair stage (eco) out, since its
# detailed route did not run clean there (runs/closure_eco.rst). C0's
# chain runs it for slew alone (flow/cieza_ce/c0_eco_repairs.tcl) and swaps
# on its result: SWAP_FROM names the stage that the swap reads.
SWAP_FROM ?= route
export SWAP_FROM
$(BUILD_DIR)/route/$(TOP).spef $(BUILD_DIR)/eco/$(TOP).spef: $(BUILD_DIR)/%/$(TOP).spef: $(BUILD_DIR)/%/$(TOP).odb flow/cieza_ce/extract.tcl
	STAGE=$* $(OPENROAD) -no_init -no_splash -threads 8 -exit flow/cieza_ce/extract.tcl 2>&1 | tee $(BUILD_DIR)/$*/extract.log
	@test -f $@ || { echo "extract: no $@ written"; exit 1; }
$(eval $(call openroad_stage,eco,$(BUILD_DIR)/route/$(TOP).odb $(BUILD_DIR)/route/$(TOP).spef,flow/cieza_ce/eco.tcl))
$(eval $(call openroad_stage,vt_swap,$(BUILD_DIR)/$(SWAP_FROM)/$(TOP).odb $(BUILD_DIR)/$(SWAP_FROM)/$(TOP).spef,flow/cieza_ce/vt_swap.tcl))
$(eval $(call openroad_stage,final,$(BUILD_DIR)/vt_swap/$(TOP).odb,flow/cieza_ce/final.tcl))

# Setup slack of the clamp stage that the B0 respin patches
.PHONY: clamp_slack
clamp_slack: $(BUILD_DIR)/final/clamp_slack.txt
$(BUILD_DIR)/final/clamp_slack.txt: $(BUILD_DIR)/final/$(TOP).odb flow/cieza_ce/clamp_slack.tcl
	STAGE=final $(OPENROAD) -no_init -no_splash -threads 8 -exit flow/cieza_ce/clamp_slack.tcl 2>&1 | tee $(BUILD_DIR)/final/clamp_slack.log

# Compare the estimates with extraction on the worst paths of the routed design
.PHONY: correlate
correlate: $(BUILD_DIR)/route/correlation.txt
$(BUILD_DIR)/route/correlation.txt: $(BUILD_DIR)/route/$(TOP).spef flow/cieza_ce/correlate.tcl
	$(OPENROAD) -no_init -no_splash -threads 8 -exit flow/cieza_ce/correlate.tcl 2>&1 | tee $(BUILD_DIR)/route/correlate.log

# Stream the GDS with the final database
final: $(BUILD_DIR)/final/$(TOP).gds
$(BUILD_DIR)/final/$(TOP).gds: $(BUILD_DIR)/final/$(TOP).odb
	@test -f $@ || { echo "final: no $@ written"; exit 1; }

# Timing of a stage after the tree, both modes, slow and fast corners
# $(eval $(call stage_timing,NAME))
define stage_timing
.PHONY: $(1)_timing
$(1)_timing: $$(BUILD_DIR)/$(1)/timing_func.rpt $$(BUILD_DIR)/$(1)/timing_shift.rpt

$$(BUILD_DIR)/$(1)/timing_%.rpt: $$(BUILD_DIR)/$(1)/$$(TOP).odb flow/cieza_ce/stage_timing.tcl $$(LOAD) $$(SDC)
	STAGE=$(1) MODE=$$* $$(OPENROAD) -no_init -no_splash -threads 8 -exit flow/cieza_ce/stage_timing.tcl 2>&1 | tee $$(BUILD_DIR)/$(1)/timing_$$*.log
endef
$(foreach stage,$(ROUTE_STAGES),$(eval $(call stage_timing,$(stage))))

# Hand-off views
# Each Liberty view is written in a session of its own, because with
# several corners loaded a view takes the slow corner's clock-to-output.
VIEW_CORNERS := slow typical fast
B0_VIEWS_FROM := $(B0_DIR)

# Outline the abstract must show
# These are the specification's box and notch, fixed at RTL freeze, so that
# the check compares the abstract with the plan and not with its own source.
OUTLINE_SIZE := 220.158 265.140
OUTLINE_NOTCH := 110.106 132.570

.PHONY: views_b0 check_abstract check_abstract_b0

# Views of one build folder from its final database and GDS
# $(eval $(call hand_off_views,SUFFIX,FOLDER,REFERENCE_ABSTRACT,EXTRA_SDC))
define hand_off_views
views$(1): $(2)/views/$(TOP).lef $(2)/views/$(TOP).v $(2)/views/$(TOP).spef \
  $(2)/views/$(TOP)_func.sdc $(2)/views/$(TOP)_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(TOP)_$(corner).lib) $(2)/views/$(TOP).gds check_abstract$(1)

$(2)/views/inputs.sha256: $(2)/final/$(TOP).odb FORCE
	$$(call write_hash,$(2)/final/$(TOP).odb flow/cieza_ce/views.tcl $$(LOAD) $$(SDC) $(4),)

$(2)/views/$(TOP).lef $(2)/views/$(TOP).v $(2)/views/$(TOP).spef $(2)/views/$(TOP)_func.sdc $(2)/views/$(TOP)_shift.sdc &: $(2)/views/inputs.sha256
	BUILD_DIR=$(2) VIEW=abstract VIEW_EXTRA_SDC="$(4)" $$(OPENROAD) -no_init -no_splash -threads $$(THREADS) -exit flow/cieza_ce/views.tcl 2>&1 | tee $(2)/views/abstract.log
	@test -f $(2)/views/$(TOP).lef -a -f $(2)/views/$(TOP).spef || { echo "views: abstract or parasitics missing in $(2)/views"; exit 1; }

$(2)/views/$(TOP)_%.lib: $(2)/views/$(TOP).spef
	BUILD_DIR=$(2) VIEW=$$* VIEW_EXTRA_SDC="$(4)" $$(OPENROAD) -no_init -no_splash -threads $$(THREADS) -exit flow/cieza_ce/views.tcl 2>&1 | tee $(2)/views/$$*.log
	@test -f $$@ || { echo "views: no $$@ written"; exit 1; }

$(2)/views/$(TOP).gds: $(2)/final/$(TOP).gds
	cp $$< $$@

check_abstract$(1): $(2)/views/$(TOP).lef $(2)/views/$(TOP).v $(3)
	scripts/check_abstract.py --lef $(2)/views/$(TOP).lef --netlist $(2)/views/$(TOP).v \
	  --size $$(OUTLINE_SIZE) --notch $$(OUTLINE_NOTCH) --blocked M1,M2,M3,M4,M5,M6,M7 --free M8,M9 \
	  $(if $(3),--reference $(3)) 2>&1 | tee $(2)/views/check_abstract.log
endef

# A0 from this build folder, B0 from its ECO's folder
# B0's abstract must repeat A0's, since its pins and layers through M1 are
# frozen.
$(eval $(call hand_off_views,,$(BUILD_DIR),))
ifneq ($(B0_VIEWS_FROM),$(BUILD_DIR))
$(eval $(call hand_off_views,_b0,$(B0_VIEWS_FROM),$(BUILD_DIR)/views/$(TOP).lef,constraints/cieza_ce_b0_crossing.sdc))
endif

# The README's layout picture, drawn from the final database
# doc/layout_routed.png is generated by this target and committed with it.
.PHONY: picture
picture: $(BUILD_DIR)/final/$(TOP).odb
	QT_QPA_PLATFORM=offscreen PICTURE=doc/layout_routed.png $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/cieza_ce/picture.tcl 2>&1 | tee $(BUILD_DIR)/final/picture.log
