PNR_DIR := $(BUILD)/pnr
PNR_SDC := constraints/func.sdc
PNR_TIMEOUT := 2h
PNR_CORE_WIDTH := 270
PNR_CORE_HEIGHT := 180
PNR_VARIABLES := FLOW_HOME DESIGN_TOP PNR_DIR PNR_SDC PNR_CORE_WIDTH PNR_CORE_HEIGHT SYNTH_NETLIST PLATFORM_DIR TECH_LEF \
	SC_LEFS SRAM_NAME SRAM_LEF SRAM_LIB SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS \
	TIE_HI_CELL TIE_LO_CELL

# $(call run_openroad,STAGE): the settings go to the script through its environment
run_openroad = mkdir -p $(PNR_DIR)/logs; rm -f $@; \
	$(foreach v,$(PNR_VARIABLES),$(v)='$($(v))') timeout $(PNR_TIMEOUT) \
	openroad -no_init -no_splash -threads 4 -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	|| { tail -n 20 $(PNR_DIR)/logs/$(1).log; exit 1; }; \
	grep -h -o -E '^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]' $(PNR_DIR)/logs/$(1).log | sort | uniq -c

.PHONY: floorplan pdn place check-floorplan layout-picture

floorplan: $(PNR_DIR)/2_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb

$(PNR_DIR)/2_floorplan.sha256: $(SYNTH_NETLIST) $(PNR_SDC) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(PNR_SDC) flow/common.tcl flow/floorplan.tcl flow/scan.tcl,$(PNR_VARIABLES))

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/2_floorplan.sha256
	@$(call run_openroad,floorplan)

$(PNR_DIR)/2_pdn.sha256: $(PNR_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(PNR_SDC) flow/common.tcl flow/pdn.tcl,$(PNR_VARIABLES))

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.sha256
	@$(call run_openroad,pdn)

$(PNR_DIR)/3_place.sha256: $(PNR_DIR)/2_pdn.odb FORCE
	$(call content_stamp,$< $(PNR_SDC) flow/common.tcl flow/place.tcl,$(PNR_VARIABLES))

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.sha256
	@$(call run_openroad,place)

# placed design against the floorplan and scan targets
check-floorplan: $(PNR_DIR)/3_place.odb
	CHECK_DB=$< timeout 10m openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# picture of the placed design
layout-picture: $(PNR_DIR)/3_place.png

$(PNR_DIR)/3_place.png: $(PNR_DIR)/3_place.odb scripts/layout_picture.py
	timeout 10m klayout -zz -r scripts/layout_picture.py -rd placed=$(PNR_DIR)/3_place.def \
		-rd lefs="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF)" -rd png=$@
