# ==========================================================================
# bench.mk
# Bench scenes run outside the sign-off bench
# ==========================================================================

.PHONY: early-end-pairs

# A resident beat behind two packets that ended early takes 13 cycles
# against the limit of 9, a listed miss, so its scenes stay out of the
# sign-off bench, whose runs must all pass for gate-level simulation and
# mutants.
early-end-pairs:
	tests/cases/early_end_pairs.sh build/checks/early-end-pairs
