# Cieza-CE placement reports and checks

# The layout picture is drawn without a display
export QT_QPA_PLATFORM := offscreen

.PHONY: place_timing place_congestion check_floorplan check_spares check_vt check_place

# Timing after placement, slow corner, both modes
place_timing: $(BUILD_DIR)/place/timing_func.rpt $(BUILD_DIR)/place/timing_shift.rpt

$(BUILD_DIR)/place/timing_%.rpt: $(BUILD_DIR)/place/$(TOP).odb flow/cieza_ce/timing.tcl $(LOAD) $(SDC)
	STAGE=place MODE=$* $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cieza_ce/timing.tcl 2>&1 | tee $(BUILD_DIR)/place/timing_$*.log

# Global routing overflow after placement
place_congestion: $(BUILD_DIR)/place/congestion.rpt

$(BUILD_DIR)/place/congestion.rpt: $(BUILD_DIR)/place/$(TOP).odb flow/cieza_ce/congestion.tcl $(LOAD)
	STAGE=place $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cieza_ce/congestion.tcl 2>&1 | tee $(BUILD_DIR)/place/congestion.log

# Project checks of the placed design
# PLACE_DB and FLOORPLAN_DB point a check at another database.
check_place: check_floorplan check_spares check_vt

check_floorplan check_spares check_vt: check_%: $(BUILD_DIR)/place/$(TOP).odb
	$(OPENROAD) -no_init -no_splash -exit scripts/check_$*.tcl 2>&1 | tee $(BUILD_DIR)/place/check_$*.log
