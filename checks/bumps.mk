# ==========================================================================
# bumps.mk
# Bump feed points of the top and their check
# ==========================================================================

# The straps are built with the floorplan, so any later database of the top
# serves, for example BUMPS_DATABASE=$(TAG_CHECKER_PLACED).
BUMPS_DATABASE ?= build/tag_checker/results/asap7/tag_checker/base/6_final.odb
BUMPS_FRAGMENT := signoff/tag_checker.bumps.toml

.PHONY: bumps bumps-check bumps-fault

bumps:
	openroad -python -no_init -no_splash -exit -threads 1 flow/tag_checker/bumps.py $(BUMPS_DATABASE) $(BUMPS_FRAGMENT)

bumps-check:
	bash checks/bumps_check.sh $(BUMPS_DATABASE) $(BUMPS_FRAGMENT) build/checks/bumps

# The check must fail on a fragment that has lost a pad.
bumps-fault:
	bash tests/cases/bumps_missing_pad.sh $(BUMPS_FRAGMENT) build/checks/bumps-fault/missing_pad.toml
	@bash checks/bumps_check.sh $(BUMPS_DATABASE) build/checks/bumps-fault/missing_pad.toml build/checks/bumps-fault; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "bumps-fault: the check ended with status $$status, not 1"; exit 1; fi
