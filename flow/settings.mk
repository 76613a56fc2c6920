# platform
PLATFORM := asap7
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# threshold voltages; the first gives flops, ties and clock buffers
VT_LIST := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
PRIMARY_VT_TAG := $(call vt_tag,$(firstword $(VT_LIST)))

# libraries by corner (SS, TT, FF) and threshold voltage
stdcell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib
corner_libs = $(foreach vt,$(VT_LIST),$(call stdcell_libs,$(1),$(vt)))
SLOW_LIB_FILES := $(call corner_libs,SS)
TYPICAL_LIB_FILES := $(call corner_libs,TT)
FAST_LIB_FILES := $(call corner_libs,FF)

# sram macro; its Liberty is a single typical view, used at every corner
SRAM_NAME := fakeram_256x128
SRAM_LIB := $(LIB_DIR)/$(SRAM_NAME).lib
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef

# physical views
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
SC_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# cells kept out of mapping and repair: the platform's weak cells, scan flops
# and clock gates (placed by hand), and DFFHQx4, which has no scan twin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TIE_HI_CELL := TIEHIx1_ASAP7_75t_$(PRIMARY_VT_TAG) H
TIE_LO_CELL := TIELOx1_ASAP7_75t_$(PRIMARY_VT_TAG) L
BUFFER_CELL := BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG) A Y

# synthesis
SYNTH_PARAMETERS := LANES 2
SYNTH_CLOCK_PERIOD_PS := 889
SYNTH_DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_LIST))_SS_nldm_220123.lib
SYNTH_DRIVER_CELL := BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
SYNTH_LOAD_FF := 3.9
SYNTH_TIMEOUT := 4h
