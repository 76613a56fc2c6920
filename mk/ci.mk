CI_DIR := $(BUILD)/ci
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml

.PHONY: ci ci-bench ci-flow ci-early

# the test command of the README
ci: ci-bench ci-flow ci-early check-floorplan
	@echo "CI: all checks passed"

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CI_DIR)/bench

# the flow through placement, which stops on an unconstrained endpoint, an
# unmatched constraint, an illegal macro or an unconnected supply
ci-flow: $(PNR_DIR)/3_place.odb

ci-early: $(PNR_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $<
