PNR_DIR := $(BUILD)/pnr
PNR_SDC := constraints/func.sdc
PNR_TIMEOUT := 4h
PNR_CORE_WIDTH := 279.504
PNR_CORE_HEIGHT := 186.3
PNR_VARIABLES := FLOW_HOME DESIGN_TOP PNR_DIR PNR_SDC PNR_CORE_WIDTH PNR_CORE_HEIGHT LAYOUT_NETLIST PLATFORM_DIR TECH_LEF \
	SC_LEFS SRAM_NAME SRAM_LEF SRAM_LIB SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS \
	TIE_HI_CELL TIE_LO_CELL

# routing: threads pinned so that the result repeats, and an iteration bound
# for detailed routing of a design that does not close
PNR_THREADS := 12
PNR_ROUTE_ITERATIONS := 30
PNR_ROUTE_VARIABLES := PNR_THREADS PNR_ROUTE_ITERATIONS

# $(call run_openroad,STAGE[,MORE VARIABLES]): the settings go to the script through its environment
run_openroad = mkdir -p $(PNR_DIR)/logs; rm -f $@; start=$$(date +%s); \
	$(foreach v,$(PNR_VARIABLES) $(2),$(v)='$($(v))') timeout $(PNR_TIMEOUT) \
	openroad -no_init -no_splash -threads 4 -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
	|| { tail -n 20 $(PNR_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(PNR_DIR)/logs/seconds.txt; \
	grep -h -o -E '^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]' $(PNR_DIR)/logs/$(1).log | sort | uniq -c

.PHONY: floorplan pdn place cts global-route route repair netlist-eco reroute eco late-eco finish gds views signoff check-floorplan layout-picture \
	route-picture

floorplan: $(PNR_DIR)/2_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb
cts: $(PNR_DIR)/4_cts.odb
global-route: $(PNR_DIR)/5_global_route.odb
route: $(PNR_DIR)/5_route.odb
repair: $(PNR_DIR)/5_repair.odb
netlist-eco: $(PNR_DIR)/5_netlist_eco.odb
reroute: $(PNR_DIR)/5_reroute.odb
eco: $(PNR_DIR)/5_eco.odb
late-eco: $(PNR_DIR)/5_late_eco.odb
finish: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds

$(PNR_DIR)/2_floorplan.sha256: $(LAYOUT_NETLIST) $(PNR_SDC) FORCE
	$(call content_stamp,$(LAYOUT_NETLIST) $(PNR_SDC) flow/common.tcl flow/floorplan.tcl flow/scan_swap.tcl,$(PNR_VARIABLES))

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/2_floorplan.sha256
	@$(call run_openroad,floorplan)

$(PNR_DIR)/2_pdn.sha256: $(PNR_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(PNR_SDC) flow/common.tcl flow/pdn.tcl,$(PNR_VARIABLES))

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.sha256
	@$(call run_openroad,pdn)

$(PNR_DIR)/3_place.sha256: $(PNR_DIR)/2_pdn.odb FORCE
	$(call content_stamp,$< $(PNR_SDC) flow/common.tcl flow/place.tcl flow/scan_stitch.tcl,$(PNR_VARIABLES))

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.sha256
	@$(call run_openroad,place)

$(PNR_DIR)/4_cts.sha256: $(PNR_DIR)/3_place.odb FORCE
	$(call content_stamp,$< $(PNR_SDC) flow/common.tcl flow/cts.tcl flow/gate_split.tcl flow/clock_arrivals.tcl scripts/sram_lead_window.tcl,$(PNR_VARIABLES))

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.sha256
	@$(call run_openroad,cts)

$(PNR_DIR)/5_global_route.sha256: $(PNR_DIR)/4_cts.odb FORCE
	$(call content_stamp,$< $(PNR_SDC) flow/common.tcl flow/global_route.tcl flow/global_repair.tcl,$(PNR_VARIABLES) PNR_THREADS)

# two sessions: the routes, then repair on the routes read back from the guides
$(PNR_DIR)/5_global_route.odb: $(PNR_DIR)/5_global_route.sha256
	@$(call run_openroad,global_route,PNR_THREADS)
	@$(call run_openroad,global_repair,PNR_THREADS)

$(PNR_DIR)/5_route.sha256: $(PNR_DIR)/5_global_route.odb FORCE
	$(call content_stamp,$< $(PNR_SDC) flow/common.tcl flow/detail_route.tcl,$(PNR_VARIABLES) $(PNR_ROUTE_VARIABLES))

# Detailed routing of run full-pass-scan-order was at its 16th iteration
# after 2.5 hours on eight threads, so it gets a longer limit than the rest.
$(PNR_DIR)/5_route.odb: private PNR_TIMEOUT := 9h
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.sha256
	@$(call run_openroad,detail_route,$(PNR_ROUTE_VARIABLES))

# Slew, setup and hold repair on the extracted wires of the first route, with
# buffers and sizes, then a second detailed route of every net from the
# guides. Both stages are long: two detailed routes a run.
$(PNR_DIR)/5_repair.sha256: $(PNR_DIR)/5_route.odb FORCE
	$(call content_stamp,$< $(PNR_SDC) flow/common.tcl flow/clock_arrivals.tcl flow/eco_repair.tcl scripts/sram_lead_window.tcl,$(PNR_VARIABLES) PNR_THREADS)

$(PNR_DIR)/5_repair.odb: $(PNR_DIR)/5_repair.sha256
	@$(call run_openroad,eco_repair,PNR_THREADS)

# Changes of cells and connections on the repaired placement, before the
# second route: the AHB reset term that the layout's netlist lacks, and a
# repair of the reprice result inputs.
$(PNR_DIR)/5_netlist_eco.sha256: $(PNR_DIR)/5_repair.odb FORCE
	$(call content_stamp,$< $(PNR_SDC) flow/common.tcl flow/netlist_eco.tcl,$(PNR_VARIABLES) PNR_THREADS)

$(PNR_DIR)/5_netlist_eco.odb: $(PNR_DIR)/5_netlist_eco.sha256
	@$(call run_openroad,netlist_eco,PNR_THREADS)

$(PNR_DIR)/5_reroute.sha256: $(PNR_DIR)/5_netlist_eco.odb FORCE
	$(call content_stamp,$< $(PNR_SDC) flow/common.tcl flow/reroute.tcl,$(PNR_VARIABLES) $(PNR_ROUTE_VARIABLES))

$(PNR_DIR)/5_reroute.odb: private PNR_TIMEOUT := 9h
$(PNR_DIR)/5_reroute.odb: $(PNR_DIR)/5_reroute.sha256
	@$(call run_openroad,reroute,$(PNR_ROUTE_VARIABLES))

# setup repair of the routed design on its extracted parasitics, by
# threshold voltage only, which leaves every wire as routed; the swaps are
# chosen in one session and applied to the routed database in a second
$(PNR_DIR)/5_eco.sha256: $(PNR_DIR)/5_reroute.odb FORCE
	$(call content_stamp,$< $(PNR_SDC) flow/common.tcl flow/eco.tcl flow/eco_apply.tcl,$(PNR_VARIABLES))

$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/5_eco.sha256
	@$(call run_openroad,eco)
	@$(call run_openroad,eco_apply)

# Threshold voltage swaps after the ECO stage's, on the routed database,
# for the reprice result inputs and a margin at SS; no wire changes. The
# stage also saves its start with nets renamed apart from cells
# (5_eco_named.odb), the start of sign-off's frozen check.
$(PNR_DIR)/5_late_eco.sha256: $(PNR_DIR)/5_eco.odb FORCE
	$(call content_stamp,$< $(PNR_DIR)/5_eco_routed.spef $(PNR_SDC) flow/common.tcl flow/late_eco.tcl,$(PNR_VARIABLES))

$(PNR_DIR)/5_late_eco.odb: $(PNR_DIR)/5_late_eco.sha256
	@$(call run_openroad,late_eco)

$(PNR_DIR)/6_final.sha256: $(PNR_DIR)/5_late_eco.odb FORCE
	$(call content_stamp,$< $(PNR_SDC) flow/common.tcl flow/finish.tcl,$(PNR_VARIABLES))

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.sha256
	@$(call run_openroad,finish)

# GDS streamed from the final DEF, with the cells' layout merged from the kit
TECH_LYT := $(PLATFORM_DIR)/KLayout/$(PLATFORM).lyt
GDS_VARIABLES := TECH_LYT TECH_LEF SC_LEFS SRAM_LEF SC_GDS SRAM_NAME

$(PNR_DIR)/6_final_gds.sha256: $(PNR_DIR)/6_final.odb FORCE
	$(call content_stamp,$< $(PNR_DIR)/6_final.def flow/gds.py,$(GDS_VARIABLES))

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final_gds.sha256
	rm -f $@; $(foreach v,$(GDS_VARIABLES),$(v)='$($(v))') timeout 30m \
	klayout -zz -r flow/gds.py -rd in_def=$(PNR_DIR)/6_final.def -rd top=$(DESIGN_TOP) -rd out=$@ \
	> $(PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/gds.log; exit 1; }; tail -n 2 $(PNR_DIR)/logs/gds.log

# Hand-off views of the final database: netlist, abstract and parasitics in one
# session, Liberty in one session for each mode and corner, the SDC in one for
# each mode, and the GDS with the run's property on its die box. Each view
# names the commit of this checkout and the run in its header.
VIEW_COMMIT := $(or $(shell git describe --always --dirty 2>/dev/null),unknown)
RUN_NAME := $(VIEW_COMMIT)
VIEW_VARIABLES := VIEW_COMMIT RUN_NAME
VIEW_MODES := func shift
VIEW_CORNERS := ss ff
VIEWS_DIR := $(PNR_DIR)/views
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v $(VIEW_CORNERS:%=_%.spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=_$(mode)_%.lib)) $(VIEW_MODES:%=_%.sdc))

views: $(VIEW_FILES)

$(PNR_DIR)/views.sha256: $(PNR_DIR)/6_final.odb FORCE
	$(call content_stamp,$< constraints/func.sdc constraints/shift.sdc constraints/environment.sdc \
		constraints/asynchronous.sdc flow/common.tcl flow/views.tcl flow/view_header.tcl flow/timing_model.tcl \
		flow/mode_sdc.tcl flow/views_gds.py flow/calibrate_liberty.py scripts/check_liberty_view.tcl,$(PNR_VARIABLES) $(VIEW_VARIABLES))

$(VIEWS_DIR)/$(DESIGN_TOP).v $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_TOP)_%.spef) &: \
		$(PNR_DIR)/views.sha256
	@$(call run_openroad,views,$(VIEW_VARIABLES))

# $(call view_session,SCRIPT,LOG NAME,SETTINGS)
view_session = mkdir -p $(PNR_DIR)/logs; rm -f $@; $(3) $(foreach v,$(PNR_VARIABLES) $(VIEW_VARIABLES),$(v)='$($(v))') \
	timeout 1h openroad -no_init -no_splash -threads 4 -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(1)_$(2).log 2>&1 \
	|| { tail -n 20 $(PNR_DIR)/logs/$(1)_$(2).log; exit 1; }

VIEW_MODELS_DIR := $(PNR_DIR)/view_models

$(VIEW_MODELS_DIR)/$(DESIGN_TOP)_func_%.lib: $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef
	@$(call view_session,timing_model,func_$*,VIEW_MODE=func VIEW_CORNER=$*)

$(VIEW_MODELS_DIR)/$(DESIGN_TOP)_shift_%.lib: $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef
	@$(call view_session,timing_model,shift_$*,VIEW_MODE=shift VIEW_CORNER=$*)

# The model leaves out the derates and the output wires, so its port arcs are
# set to the flat timing that the Liberty check measures, at the SDC's load.
view_mode = $(word 1,$(subst _, ,$*))
view_corner = $(word 2,$(subst _, ,$*))

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(VIEW_MODELS_DIR)/$(DESIGN_TOP)_%.lib
	mkdir -p $(PNR_DIR)/logs $(VIEW_MODELS_DIR)/$*; rm -f $@
	LIBERTY_CHECK_MODE=$(view_mode) LIBERTY_CHECK_CORNER=$(view_corner) LIBERTY_CHECK_LIB=$< \
	LIBERTY_CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN_TOP).v LIBERTY_CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_TOP)_$(view_corner).spef \
	LIBERTY_CHECK_TOLERANCE_PS=0 LIBERTY_CHECK_DIR=$(VIEW_MODELS_DIR)/$* LIBERTY_CHECK_FLAT=$(VIEW_MODELS_DIR)/$*/flat.txt \
	DESIGN_TOP=$(DESIGN_TOP) SRAM_NAME=$(SRAM_NAME) SRAM_LIB='$(SRAM_LIB)' SRAM_LEF='$(SRAM_LEF)' \
	TECH_LEF='$(TECH_LEF)' SC_LEFS='$(SC_LEFS)' SLOW_LIB_FILES='$(SLOW_LIB_FILES)' FAST_LIB_FILES='$(FAST_LIB_FILES)' \
	timeout 1h openroad -no_init -no_splash -threads 4 -exit scripts/check_liberty_view.tcl \
		> $(PNR_DIR)/logs/liberty_flat_$*.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/liberty_flat_$*.log; exit 1; }
	python3 flow/calibrate_liberty.py $< $(VIEW_MODELS_DIR)/$*/flat.txt $@ > $(PNR_DIR)/logs/liberty_calibrate_$*.log 2>&1 \
		|| { cat $(PNR_DIR)/logs/liberty_calibrate_$*.log; exit 1; }; cat $(PNR_DIR)/logs/liberty_calibrate_$*.log

$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(VIEWS_DIR)/$(DESIGN_TOP)_ss.spef
	@$(call view_session,mode_sdc,$*,VIEW_MODE=$*)

# after the views session, which empties the folder
$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(PNR_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN_TOP).v
	mkdir -p $(PNR_DIR)/logs; rm -f $@; $(foreach v,TECH_LYT $(VIEW_VARIABLES),$(v)='$($(v))') timeout 30m \
	klayout -zz -r flow/views_gds.py -rd in_gds=$< -rd top=$(DESIGN_TOP) -rd out=$@ \
	> $(PNR_DIR)/logs/views_gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/views_gds.log; exit 1; }

# The complete sign-off run, on the GDS and the views of this checkout. It
# takes hours on this design.
SIGNOFF_OUT := $(BUILD)/signoff_full
SIGNOFF_TIMEOUT := 12h
# --record renews runs/signoff.csv from a complete run
SIGNOFF_FLAGS :=

# The project's own checks follow on the final database and netlist, whatever
# the verdict, so that one run gives every miss. --record changes a committed
# file, so the checks get this make's commit name, or they would write the
# views again under a -dirty name.
signoff: $(PNR_DIR)/6_final.gds views
	status=0; timeout $(SIGNOFF_TIMEOUT) signoff run signoff/$(DESIGN_TOP).toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k project-checks VIEW_COMMIT='$(VIEW_COMMIT)' RESET_X_FINAL=$(PNR_DIR)/6_final.v CLOCK_REPORT_DB=$(PNR_DIR)/6_final.odb \
		CLOCK_REPORT_SPEF=$(PNR_DIR)/6_final.spef || status=1; \
	exit $$status

# placed design against the floorplan and scan targets
check-floorplan: $(PNR_DIR)/3_place.odb
	CHECK_DB=$< timeout 10m openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# picture of the placed design
layout-picture: $(PNR_DIR)/3_place.png

$(PNR_DIR)/3_place.png: $(PNR_DIR)/3_place.odb scripts/layout_picture.py
	timeout 10m klayout -zz -r scripts/layout_picture.py -rd placed=$(PNR_DIR)/3_place.def \
		-rd lefs="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF)" -rd png=$@

# the same picture of the routed design after the late ECO stage, before fill
route-picture: $(PNR_DIR)/5_late_eco.png

$(PNR_DIR)/5_late_eco.png: $(PNR_DIR)/5_late_eco.odb scripts/layout_picture.py scripts/write_def.tcl
	DEF_DB=$< DEF_OUT=$(PNR_DIR)/5_late_eco.def timeout 10m openroad -no_init -no_splash -exit scripts/write_def.tcl \
		> $(PNR_DIR)/logs/late_eco_def.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/late_eco_def.log; exit 1; }
	timeout 10m klayout -zz -r scripts/layout_picture.py -rd placed=$(PNR_DIR)/5_late_eco.def \
		-rd lefs="$(TECH_LEF) $(SC_LEFS) $(SRAM_LEF)" -rd png=$@
