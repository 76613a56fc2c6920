SYNTH_DIR := $(BUILD)/synth
SYNTH_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_VARIABLES := FLOW_HOME DESIGN_TOP SYNTH_DIR SYNTH_RTL_FILES SYNTH_PARAMETERS \
	SYNTH_CLOCK_PERIOD_PS SLOW_LIB_FILES SRAM_NAME SRAM_LIB SYNTH_DFF_LIB DONT_USE_CELLS \
	TIE_HI_CELL TIE_LO_CELL BUFFER_CELL SYNTH_DRIVER_CELL SYNTH_LOAD_FF

# The layout was drawn from the RTL before the AHB reset term hrst_pin, which
# the netlist ECO stage adds to the placed database before the second route
# (flow/netlist_eco.tcl). The layout's netlist is synthesized
# from a copy of the RTL with that change taken back out, and sign-off's
# equivalence check holds the final netlist to the synthesis of the RTL.
LAYOUT_BASE_PATCH := flow/layout_base.patch
LAYOUT_BASE_DIR := $(BUILD)/layout_base
LAYOUT_NETLIST := $(LAYOUT_BASE_DIR)/$(DESIGN_TOP).v

.PHONY: synth synth-timing

synth: $(SYNTH_NETLIST) $(LAYOUT_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_RTL_FILES) design.json flow/synth.tcl,$(SYNTH_VARIABLES))

# $(call run_yosys,OUTPUT FOLDER,RTL FILES)
run_yosys = rm -f $(1)/$(DESIGN_TOP).v $(1)/summary.txt; mkdir -p $(1); start=$$(date +%s); \
	$(foreach v,$(SYNTH_VARIABLES),$(v)='$($(v))') SYNTH_DIR='$(1)' SYNTH_RTL_FILES='$(2)' timeout $(SYNTH_TIMEOUT) \
	yosys -q -l $(1)/synth.log -c flow/synth.tcl; status=$$?; \
	echo "seconds $$(( $$(date +%s) - start ))" >> $(1)/summary.txt; \
	cat $(1)/summary.txt; exit $$status

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@$(call run_yosys,$(SYNTH_DIR),$(SYNTH_RTL_FILES))

$(LAYOUT_BASE_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_RTL_FILES) $(LAYOUT_BASE_PATCH) design.json flow/synth.tcl,$(SYNTH_VARIABLES))

$(LAYOUT_NETLIST): $(LAYOUT_BASE_DIR)/inputs.sha256
	@rm -rf $(LAYOUT_BASE_DIR)/rtl; cp --parents $(SYNTH_RTL_FILES) $(LAYOUT_BASE_DIR) \
	&& patch -s -p1 -d $(LAYOUT_BASE_DIR) < $(LAYOUT_BASE_PATCH) || exit 1; \
	$(call run_yosys,$(LAYOUT_BASE_DIR),$(addprefix $(LAYOUT_BASE_DIR)/,$(SYNTH_RTL_FILES)))

# setup slack of the netlist at SS without wires: make synth-timing
synth-timing: $(SYNTH_NETLIST)
	@SLOW_LIB_FILES='$(SLOW_LIB_FILES)' SRAM_LIB='$(SRAM_LIB)' SYNTH_NETLIST='$(SYNTH_NETLIST)' \
	DESIGN_TOP='$(DESIGN_TOP)' SYNTH_SDC=constraints/func.sdc \
	timeout 30m sta -no_splash -exit flow/synth_timing.tcl 2>&1 | grep -v "^Warning 1212" > $(SYNTH_DIR)/timing.txt; test $${PIPESTATUS[0]} -eq 0 \
	|| { tail -n 20 $(SYNTH_DIR)/timing.txt; exit 1; }
	@sed -n '/^tns/,/^Startpoint/p' $(SYNTH_DIR)/timing.txt | grep -v '^Startpoint'
