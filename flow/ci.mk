# CONTINUOUS INTEGRATION
# Sign-off's function checks, the project's own quick checks, and the flow through
# stitched placement with its early sign-off run and the floorplan check.
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

.PHONY: ci ci-function ci-own ci-flow

ci: ci-function ci-own ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-own:
	/usr/bin/python3 model/check_host.py
	sh tests/xprop/run.sh

ci-flow: $(BUILD)/6_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_stitch.odb --out build/signoff-early
	$(MAKE) check
	sh tests/scan/run.sh $(BUILD)/6_stitch.odb
