# Cieza-CE B0 metal-only respin

A0_FINAL := $(BUILD_DIR)/final/$(TOP).odb
B0_ECO := $(B0_DIR)/eco_b0/$(TOP).odb
B0_FINAL := $(B0_DIR)/final/$(TOP).odb

.PHONY: eco_b0 scan_sim_b0

B0_PATCHED := $(B0_DIR)/eco_b0/patched.odb
B0_WIRES := $(B0_DIR)/eco_b0/routed_wires.txt

$(B0_PATCHED) $(B0_WIRES) $(B0_ECO) $(B0_FINAL): THREADS := 8

eco_b0: $(B0_DIR)/final/$(TOP).gds

# Rewire the spares of the routed A0 database, unroute the touched nets and
# write the patched block as a database and a DEF
$(B0_DIR)/eco_b0/inputs.sha256: $(A0_FINAL) FORCE
	$(call write_hash,$(A0_FINAL) flow/cieza_ce/eco_b0.tcl flow/cieza_ce/eco_spares.tcl $(LOAD) $(SDC),)

$(B0_PATCHED): $(B0_DIR)/eco_b0/inputs.sha256
	@rm -f $@
	B0_DIR=$(B0_DIR) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cieza_ce/eco_b0.tcl 2>&1 | tee $(@D)/eco_b0.log
	@test -f $@ || { echo "eco_b0: no $@ written"; exit 1; }

# Route the touched nets alone in a scratch session from the DEF, with
# every other net held as special wiring, splice their wires into the
# patched database and check the rules there. A new via whose M1 part
# leaves its pin, or a rule broken against a held wire, is blocked at that
# place and the route runs again in a fresh session, up to eight times.
$(B0_DIR)/eco_b0/route.sha256: $(B0_PATCHED) FORCE
	$(call write_hash,$(B0_PATCHED) $(B0_DIR)/eco_b0/kept_vias.txt flow/cieza_ce/eco_route.tcl flow/cieza_ce/eco_splice.tcl $(LOAD) $(SDC),)

$(B0_ECO): $(B0_DIR)/eco_b0/route.sha256
	@rm -f $@ $(B0_WIRES) $(@D)/m1_blocks.txt $(@D)/drc_blocks.txt $(@D)/route_again $(@D)/route.log $(@D)/splice.log
	for attempt in 1 2 3 4 5 6 7 8; do \
	  echo "eco_b0: route attempt $$attempt" | tee -a $(@D)/route.log; \
	  ECO_DIR=$(@D) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cieza_ce/eco_route.tcl 2>&1 | tee -a $(@D)/route.log || exit 1; \
	  test -f $(@D)/route_again && continue; \
	  ECO_DIR=$(@D) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cieza_ce/eco_splice.tcl 2>&1 | tee -a $(@D)/splice.log || exit 1; \
	  test -f $(@D)/route_again || break; \
	done
	@test -f $@ || { echo "eco_b0: no $@ written"; exit 1; }

# The frozen check's except list: the nets whose VIA12 cuts differ between
# A0 and B0, each of which must be one that the ECO rewired
# (scripts/frozen_except). signoff/cieza_ce_b0.toml includes it.
.PHONY: frozen_except_b0
frozen_except_b0: $(B0_DIR)/eco_b0/frozen_except.toml

$(B0_DIR)/eco_b0/frozen_except.toml: $(B0_FINAL) $(A0_FINAL) scripts/frozen_except scripts/via12_list.tcl
	scripts/frozen_except $(A0_FINAL) $(B0_FINAL) $(B0_DIR)/eco_b0/touched_names.txt > $@.new
	mv $@.new $@

# Fill and stream the GDS with the A0 stage's script
$(B0_DIR)/final/inputs.sha256: $(B0_ECO) FORCE
	$(call write_hash,$(B0_ECO) flow/cieza_ce/final.tcl $(LOAD) $(SDC),)

$(B0_FINAL): $(B0_DIR)/final/inputs.sha256
	@rm -f $@
	BUILD_DIR=$(B0_DIR) FINAL_FROM=eco_b0 $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cieza_ce/final.tcl 2>&1 | tee $(@D)/final.log
	@test -f $@ || { echo "eco_b0: no $@ written"; exit 1; }

$(B0_DIR)/final/$(TOP).gds: $(B0_FINAL)
	@test -f $@ || { echo "eco_b0: no $@ written"; exit 1; }

# B0's GDS against A0's on every mask through M1
# scripts/test_check_masks.py shows the check failing on bad streams.
.PHONY: check_masks_b0
check_masks_b0: $(B0_DIR)/final/$(TOP).gds $(BUILD_DIR)/final/$(TOP).gds
	@mkdir -p $(B0_DIR)/verify
	$(or $(PYTHON_EXE),python3) scripts/check_masks.py $(BUILD_DIR)/final/$(TOP).gds $(B0_DIR)/final/$(TOP).gds \
	  --names A0 B0 --report $(B0_DIR)/verify/masks.txt

# Scan shift through every chain of the B0 database
scan_sim_b0: $(B0_FINAL)
	scripts/sim_scan --database $< --out $(B0_DIR)/verify/scan

# Synthesis of the B0 RTL, which sign-off proves the ECO'd layout against
.PHONY: synth_b0 signoff_b0
synth_b0: rtl_b0
	$(MAKE) synth BUILD_DIR=$(B0_DIR) DESIGN_JSON=design_b0.json RTL_DIR=$(B0_RTL)

# B0 sign-off: the A0 chain to its final database, the ECO, the views, the
# command's run, then the masks through M1 against A0's and the scan shift
# simulation of the B0 database ('make signoff' runs it after A0's)
signoff_b0: synth_b0 eco_b0 frozen_except_b0 views_b0
	@failed=; \
	$(call SIGNOFF_RUN,$(TOP)_b0) || failed="$$failed sign-off"; \
	$(MAKE) checks_b0 || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff_b0: FAIL in$$failed"; exit 1; fi; \
	echo "signoff_b0: PASS"

# B0's own checks: masks through M1 against A0's, and scan shift
.PHONY: checks_b0
checks_b0:
	@$(MAKE) -k check_masks_b0 scan_sim_b0 || { echo "checks_b0: FAIL"; exit 1; }; \
	echo "checks_b0: PASS"
