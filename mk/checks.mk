CHECKS_DIR := $(BUILD)/checks

.PHONY: project-checks scan-flush reset-x reset-edge slvt-share clock-report sram-slack

# Each check reads its database or netlist from a variable below, which can be
# given on the command line (make scan-flush SCAN_FLUSH_DB=...).
project-checks: scan-flush reset-x slvt-share clock-report view-checks

# Cell models for the gate-level simulations, from the functions in the slow
# Liberty files. The clock gate has none there and takes its own model.
CHECK_MODELS := $(CHECKS_DIR)/cells.v scripts/scan_flush_icg.v scripts/physical_cells.v rtl/sim/fakeram_256x128.v

$(CHECKS_DIR)/cells.v: $(SLOW_LIB_FILES)
	mkdir -p $(@D)
	timeout 10m yosys -q -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# scan shift through all 16 chains; the chains and the netlist come from the database
SCAN_FLUSH_DB := $(PNR_DIR)/6_final.odb
SCAN_FLUSH_NETLIST := $(CHECKS_DIR)/scan_flush/netlist.v

scan-flush: $(SCAN_FLUSH_DB) $(CHECK_MODELS)
	rm -rf $(CHECKS_DIR)/scan_flush; mkdir -p $(CHECKS_DIR)/scan_flush
	SCAN_FLUSH_DB=$< SCAN_FLUSH_DIR=$(CHECKS_DIR)/scan_flush timeout 20m \
	openroad -no_init -no_splash -exit scripts/scan_flush.tcl > $(CHECKS_DIR)/scan_flush/chains.log 2>&1 \
	|| { tail -n 20 $(CHECKS_DIR)/scan_flush/chains.log; exit 1; }
	grep FLW-006 $(CHECKS_DIR)/scan_flush/chains.log
	timeout 20m iverilog -g2005 -s scan_flush_tb -o $(CHECKS_DIR)/scan_flush/flush.vvp \
		scripts/scan_flush_tb.v $(SCAN_FLUSH_NETLIST) $(CHECK_MODELS)
	timeout 90m vvp -n $(CHECKS_DIR)/scan_flush/flush.vvp +chains=$(CHECKS_DIR)/scan_flush/chains.txt \
		> $(CHECKS_DIR)/scan_flush/flush.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/scan_flush/flush.log; \
	test $$status -eq 0 && grep -q "^scan flush passed" $(CHECKS_DIR)/scan_flush/flush.log

# four-state reset of the synthesized netlist, and of the final netlist when
# RESET_X_FINAL names it
RESET_X_FINAL :=
RESET_X_NETLISTS := $(SYNTH_NETLIST) $(RESET_X_FINAL)

reset-x: $(RESET_X_NETLISTS) $(CHECK_MODELS)
	rm -rf $(CHECKS_DIR)/reset_x; mkdir -p $(CHECKS_DIR)/reset_x
	failed=0; number=0; \
	for netlist in $(RESET_X_NETLISTS); do \
	  number=$$((number + 1)); run=$(CHECKS_DIR)/reset_x/$$number; \
	  echo "$$netlist"; \
	  timeout 20m iverilog -g2005 -s reset_x_tb -o $$run.vvp scripts/reset_x_tb.v $$netlist $(CHECK_MODELS) \
	  && timeout 20m vvp -n $$run.vvp > $$run.log 2>&1; status=$$?; \
	  cat $$run.log 2>/dev/null; \
	  test $$status -eq 0 && grep -q "^reset_x passed" $$run.log || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# the table crossing at the first hclk edge of an AHB reset, on the RTL, three seeds
RESET_EDGE_SEEDS := 1 2 3

reset-edge: $(SYNTH_RTL_FILES) tb/tu_reset_edge_tb.v $(CHECK_MODELS)
	rm -rf $(CHECKS_DIR)/reset_edge; mkdir -p $(CHECKS_DIR)/reset_edge
	timeout 10m iverilog -g2005 -s tu_reset_edge_tb -o $(CHECKS_DIR)/reset_edge/bench.vvp \
		tb/tu_reset_edge_tb.v $(SYNTH_RTL_FILES) $(CHECK_MODELS)
	failed=0; \
	for seed in $(RESET_EDGE_SEEDS); do \
	  log=$(CHECKS_DIR)/reset_edge/seed_$$seed.log; \
	  timeout 20m vvp -n $(CHECKS_DIR)/reset_edge/bench.vvp +seed=$$seed > $$log 2>&1; status=$$?; \
	  tail -n 12 $$log; \
	  test $$status -eq 0 && grep -q "^reset_edge passed" $$log || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# SLVT share of the standard cells, from a database or a netlist
SLVT_SHARE_INPUT := $(PNR_DIR)/6_final.odb

slvt-share: $(SLVT_SHARE_INPUT)
	SLVT_SHARE_INPUT=$< DESIGN_TOP='$(DESIGN_TOP)' TECH_LEF='$(TECH_LEF)' SC_LEFS='$(SC_LEFS)' \
	SRAM_LEF='$(SRAM_LEF)' timeout 10m openroad -no_init -no_splash -exit scripts/slvt_share.tcl 2>&1 \
	| grep -v "^\[\(INFO\|WARNING ORD-2011\)"; test $${PIPESTATUS[0]} -eq 0

# insertion, skew, port registers and sram clocks after the tree, at SS and FF;
# CLOCK_REPORT_SPEF, when given, replaces the placement estimate of the wires,
# and each sram's lead is held to its window in CLOCK_REPORT_WINDOW
CLOCK_REPORT_DB := $(PNR_DIR)/4_cts.odb
CLOCK_REPORT_SPEF :=
CLOCK_REPORT_SDC := $(PNR_SDC)
CLOCK_REPORT_WINDOW := scripts/sram_lead_window.tcl

clock-report: $(CLOCK_REPORT_DB) $(CLOCK_REPORT_WINDOW)
	mkdir -p $(CHECKS_DIR)/clock_report
	failed=0; \
	for corner in slow fast; do \
	  CLOCK_REPORT_DB=$< CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_SDC='$(CLOCK_REPORT_SDC)' \
	  CLOCK_REPORT_WINDOW='$(CLOCK_REPORT_WINDOW)' \
	  CLOCK_REPORT_SPEF='$(CLOCK_REPORT_SPEF)' PLATFORM_DIR='$(PLATFORM_DIR)' SRAM_LIB='$(SRAM_LIB)' \
	  SLOW_LIB_FILES='$(SLOW_LIB_FILES)' FAST_LIB_FILES='$(FAST_LIB_FILES)' timeout 30m \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl \
	    > $(CHECKS_DIR)/clock_report/$$corner.log 2>&1 || failed=$$((failed + 1)); \
	  grep -v "^\[\(INFO\|WARNING\)" $(CHECKS_DIR)/clock_report/$$corner.log; \
	done; \
	test $$failed -eq 0

# Slack on both sides of each sram and its clock lead on a routed design, at
# SS and FF, and the lead windows that follow from them. The windows are
# written under build/; the clock report reads the copy in scripts/.
SRAM_SLACK_DB := $(PNR_DIR)/6_final.odb
SRAM_SLACK_SPEF := $(PNR_DIR)/6_final.spef
SRAM_SLACK_RUN :=

sram-slack: $(SRAM_SLACK_DB) $(SRAM_SLACK_SPEF)
	rm -rf $(CHECKS_DIR)/sram_slack; mkdir -p $(CHECKS_DIR)/sram_slack
	SRAM_SLACK_DB=$(SRAM_SLACK_DB) SRAM_SLACK_SPEF=$(SRAM_SLACK_SPEF) SRAM_SLACK_RUN='$(SRAM_SLACK_RUN)' \
	SRAM_SLACK_WINDOW=$(CHECKS_DIR)/sram_slack/sram_lead_window.tcl \
	$(foreach v,$(PNR_VARIABLES),$(v)='$($(v))') PNR_DIR=$(CHECKS_DIR)/sram_slack timeout 1h \
	openroad -no_init -no_splash -threads 2 -exit scripts/sram_slack.tcl > $(CHECKS_DIR)/sram_slack/slack.log 2>&1; \
	status=$$?; grep -v "^\[\(INFO\|WARNING\)" $(CHECKS_DIR)/sram_slack/slack.log; test $$status -eq 0

# Hand-off views against the final layout and its flat timing: the Liberty of
# each mode and corner (make liberty-check-func-ss, one openroad session each)
# and the LEF against the GDS. LIBERTY_CHECK_LIB, LEF_CHECK_LEF and
# LEF_CHECK_GDS name another view to check in place of the built one.
LIBERTY_CHECKS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=liberty-check-$(mode)-%))
.PHONY: view-checks lef-check $(LIBERTY_CHECKS)

view-checks: $(LIBERTY_CHECKS) lef-check

# Both sides are OpenSTA on the same netlist, parasitics and constraints, with
# no input slew, so a faithful model differs only by the Liberty's five
# decimals and by the straight line that the reader draws between a
# clock-to-output table's loads. The bar is the 2 ps that the sign-off limits
# allow a characterised Liberty arc.
LIBERTY_CHECK_TOLERANCE_PS := 2
check_mode = $(word 1,$(subst -, ,$*))
check_corner = $(word 2,$(subst -, ,$*))
LIBERTY_CHECK_LIB = $(VIEWS_DIR)/$(DESIGN_TOP)_$(check_mode)_$(check_corner).lib
LIBERTY_CHECK_NETLIST := $(VIEWS_DIR)/$(DESIGN_TOP).v

$(LIBERTY_CHECKS): liberty-check-%: views
	rm -rf $(CHECKS_DIR)/views/$*; mkdir -p $(CHECKS_DIR)/views/$*
	LIBERTY_CHECK_MODE=$(check_mode) LIBERTY_CHECK_CORNER=$(check_corner) LIBERTY_CHECK_LIB='$(LIBERTY_CHECK_LIB)' \
	LIBERTY_CHECK_NETLIST=$(LIBERTY_CHECK_NETLIST) LIBERTY_CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_$(check_corner).spef \
	LIBERTY_CHECK_TOLERANCE_PS=$(LIBERTY_CHECK_TOLERANCE_PS) LIBERTY_CHECK_DIR=$(CHECKS_DIR)/views/$* \
	DESIGN_TOP=$(DESIGN_TOP) SRAM_NAME=$(SRAM_NAME) SRAM_LIB='$(SRAM_LIB)' SRAM_LEF='$(SRAM_LEF)' \
	TECH_LEF='$(TECH_LEF)' SC_LEFS='$(SC_LEFS)' SLOW_LIB_FILES='$(SLOW_LIB_FILES)' FAST_LIB_FILES='$(FAST_LIB_FILES)' \
	timeout 1h openroad -no_init -no_splash -threads 4 -exit scripts/check_liberty_view.tcl \
		> $(CHECKS_DIR)/views/$*/check.log 2>&1; status=$$?; \
	grep -E '^(FAIL|worst|not judged|liberty check|Error)' $(CHECKS_DIR)/views/$*/check.log; \
	test $$status -eq 0 && grep -q "^liberty check .*: pass" $(CHECKS_DIR)/views/$*/check.log

LEF_CHECK_LEF := $(VIEWS_DIR)/$(DESIGN_TOP).lef
LEF_CHECK_GDS := $(VIEWS_DIR)/$(DESIGN_TOP).gds

lef-check: views
	mkdir -p $(CHECKS_DIR)/views
	TECH_LYT='$(TECH_LYT)' timeout 30m klayout -zz -r scripts/check_lef_gds.py -rd lef=$(LEF_CHECK_LEF) \
		-rd gds=$(LEF_CHECK_GDS) -rd top=$(DESIGN_TOP) > $(CHECKS_DIR)/views/lef.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/views/lef.log; \
	test $$status -eq 0 && grep -q "^lef check: pass" $(CHECKS_DIR)/views/lef.log
