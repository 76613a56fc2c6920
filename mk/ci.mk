CI_DIR := $(BUILD)/ci
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml

.PHONY: ci ci-bench ci-coverage ci-mutants ci-place ci-early ci-floorplan

# the test command of the README
ci: ci-bench ci-coverage ci-mutants ci-place ci-early ci-floorplan
	@echo "CI: all checks passed"

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(CI_DIR)/bench

# coverage, from the RTL freeze on
ci-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(CI_DIR)/coverage

ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(CI_DIR)/mutants

# the flow through global placement and legalization
ci-place: $(PNR_DIR)/3_global.odb

$(PNR_DIR)/3_global.sha256: $(PNR_DIR)/2_pdn.odb FORCE
	$(call content_stamp,$< $(PNR_SDC) flow/common.tcl flow/global_place.tcl flow/scan_stitch.tcl,$(PNR_VARIABLES))

$(PNR_DIR)/3_global.odb: $(PNR_DIR)/3_global.sha256
	@$(call run_openroad,global_place)

ci-early: $(PNR_DIR)/3_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

ci-floorplan: $(PNR_DIR)/3_global.odb
	CHECK_DB=$< timeout 10m openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
