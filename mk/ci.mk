CI_DIR := $(BUILD)/ci
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml

.PHONY: ci ci-bench ci-coverage ci-mutants ci-reset-edge ci-place ci-early ci-floorplan

# the test command of the README
ci: ci-bench ci-coverage ci-mutants ci-reset-edge ci-place ci-early ci-floorplan
	@echo "CI: all checks passed"

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CI_DIR)/bench

# coverage, from the RTL freeze on
ci-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(CI_DIR)/coverage

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(CI_DIR)/mutants

ci-reset-edge: reset-edge

# The flow through its own placement stage, with repair and legalization,
# because the outline was frozen on the utilization of that database.
ci-place: $(PNR_DIR)/3_place.odb

ci-early: $(PNR_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

ci-floorplan: check-floorplan
