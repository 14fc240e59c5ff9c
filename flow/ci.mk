# CONTINUOUS INTEGRATION
# Sign-off's function checks, the project's own quick checks, and the flow through
# stitched placement with its early sign-off run, the floorplan check and the scan shift
# simulation. The flow is the long pole, so the three checks on the stitched database
# run side by side.
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
CI_CLOCK = date +%T

.PHONY: ci ci-function ci-own ci-early ci-check ci-scan

ci: ci-function ci-own ci-early ci-check ci-scan

ci-function:
	@echo "ci: function start $$($(CI_CLOCK))"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	@echo "ci: function end $$($(CI_CLOCK))"

ci-own:
	@echo "ci: own start $$($(CI_CLOCK))"
	/usr/bin/python3 model/check_host.py
	sh tests/xprop/run.sh
	@echo "ci: own end $$($(CI_CLOCK))"

ci-early: $(BUILD)/6_stitch.odb
	@echo "ci: early start $$($(CI_CLOCK))"
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_stitch.odb --out build/signoff-early
	@echo "ci: early end $$($(CI_CLOCK))"

ci-check: $(BUILD)/6_stitch.odb
	@echo "ci: check start $$($(CI_CLOCK))"
	$(MAKE) check
	@echo "ci: check end $$($(CI_CLOCK))"

ci-scan: $(BUILD)/6_stitch.odb
	@echo "ci: scan start $$($(CI_CLOCK))"
	sh tests/scan/run.sh $(BUILD)/6_stitch.odb
	@echo "ci: scan end $$($(CI_CLOCK))"
