# Cieza-CE verification scripts

.PHONY: four_state scan_sim

# Four-state reset simulation of the RTL
four_state:
	scripts/sim_four_state --out $(BUILD_DIR)/verify/four_state

# Scan shift through every chain of the placed netlist
scan_sim: $(BUILD_DIR)/place/$(TOP).odb
	scripts/sim_scan --database $< --out $(BUILD_DIR)/verify/scan
