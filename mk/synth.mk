SYNTH_DIR := $(BUILD)/synth
SYNTH_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_VARIABLES := FLOW_HOME DESIGN_TOP SYNTH_DIR SYNTH_RTL_FILES SYNTH_PARAMETERS \
	SYNTH_CLOCK_PERIOD_PS SLOW_LIB_FILES SRAM_NAME SRAM_LIB SYNTH_DFF_LIB DONT_USE_CELLS \
	TIE_HI_CELL TIE_LO_CELL BUFFER_CELL SYNTH_DRIVER_CELL SYNTH_LOAD_FF

.PHONY: synth synth-timing

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_RTL_FILES) design.json flow/synth.tcl,$(SYNTH_VARIABLES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -f $@ $(SYNTH_DIR)/summary.txt; mkdir -p $(SYNTH_DIR); start=$$(date +%s); \
	$(foreach v,$(SYNTH_VARIABLES),$(v)='$($(v))') timeout $(SYNTH_TIMEOUT) \
	yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl; status=$$?; \
	echo "seconds $$(( $$(date +%s) - start ))" >> $(SYNTH_DIR)/summary.txt; \
	cat $(SYNTH_DIR)/summary.txt; exit $$status

# setup slack of the netlist at SS without wires: make synth-timing
synth-timing: $(SYNTH_NETLIST)
	@SLOW_LIB_FILES='$(SLOW_LIB_FILES)' SRAM_LIB='$(SRAM_LIB)' SYNTH_NETLIST='$(SYNTH_NETLIST)' \
	DESIGN_TOP='$(DESIGN_TOP)' SYNTH_SDC=constraints/func.sdc \
	timeout 30m sta -no_splash -exit flow/synth_timing.tcl 2>&1 | grep -v "^Warning 1212" > $(SYNTH_DIR)/timing.txt; test $${PIPESTATUS[0]} -eq 0 \
	|| { tail -n 20 $(SYNTH_DIR)/timing.txt; exit 1; }
	@sed -n '/^tns/,/^Startpoint/p' $(SYNTH_DIR)/timing.txt | grep -v '^Startpoint'
