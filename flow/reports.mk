# Cieza-CE clock tree reports

.PHONY: clock_branches

# Insertion delay and skew by branch of the clock tree
# STAGE picks the database (cts, grt, route, vt_swap or final). The report
# reads the stage as it stands and builds nothing, because a stage built
# from here would miss the settings that a stepping's own make passes (the
# C0 RTL, for one). A routed stage is timed with the extraction that the
# flow has already written.
STAGE ?= cts

clock_branches:
	STAGE=$(STAGE) REPORT=$(BUILD_DIR)/$(STAGE)/clock_branches.rpt $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
	  -exit scripts/clock_branches.tcl 2>&1 | tee $(BUILD_DIR)/$(STAGE)/clock_branches.log

# Memory input setup and hold, and the gating check of each memory's gate
# The stage (cts or grt) is timed on its estimated wires, as the flow
# judges it when it sets the memories' lead.
.PHONY: memory_timing
memory_timing:
	STAGE=$(STAGE) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/memory_timing.tcl 2>&1 \
	  | tee $(BUILD_DIR)/$(STAGE)/memory_timing.log
