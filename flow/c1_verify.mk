# C1 verification runs

.PHONY: c1_mutants

# Run C1's bench on mutants of tp_clamp_full and the lane select
# Every run of design_c1.json runs on each mutant. The target fails on a
# survivor, a build error or a baseline run that does not pass.
C1_MUTANT_JOBS ?= 4

c1_mutants: rtl_c1 tb_c1
	scripts/c1_mutants.py --design design_c1.json --out $(C1_DIR)/verify/mutants --jobs $(C1_MUTANT_JOBS)
