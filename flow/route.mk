# Cieza-CE clock tree, routing and hand-off views

.PHONY: views

# Routing stages run on eight threads, whatever the rest of the flow uses
ROUTE_STAGES := cts grt route final
$(foreach stage,$(ROUTE_STAGES),$(BUILD_DIR)/$(stage)/$(TOP).odb): THREADS := 8

# Clock tree, global route, detailed route, fill and GDS
$(eval $(call openroad_stage,cts,$(BUILD_DIR)/place/$(TOP).odb,flow/cieza_ce/cts.tcl))
$(eval $(call openroad_stage,grt,$(BUILD_DIR)/cts/$(TOP).odb,flow/cieza_ce/grt.tcl))
$(eval $(call openroad_stage,route,$(BUILD_DIR)/grt/$(TOP).odb,flow/cieza_ce/route.tcl))
$(eval $(call openroad_stage,final,$(BUILD_DIR)/route/$(TOP).odb,flow/cieza_ce/final.tcl))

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
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_FILES := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP).v \
  $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) $(VIEWS_DIR)/$(TOP).gds

views: $(VIEW_FILES)

$(VIEWS_DIR)/inputs.sha256: $(BUILD_DIR)/final/$(TOP).odb FORCE
	$(call write_hash,$(BUILD_DIR)/final/$(TOP).odb flow/cieza_ce/views.tcl $(LOAD) $(SDC),)

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/inputs.sha256
	VIEW=abstract $(OPENROAD) -no_init -no_splash -threads 8 -exit flow/cieza_ce/views.tcl 2>&1 | tee $(VIEWS_DIR)/abstract.log
$(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEWS_DIR)/$(TOP).lef

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP).spef
	VIEW=$* $(OPENROAD) -no_init -no_splash -threads 8 -exit flow/cieza_ce/views.tcl 2>&1 | tee $(VIEWS_DIR)/$*.log

$(VIEWS_DIR)/$(TOP).gds: $(BUILD_DIR)/final/$(TOP).gds
	cp $< $@
