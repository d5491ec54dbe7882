# ASAP7 views, read in place from the installed platform
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_VTS := LVT RVT SLVT

kit_libs = $(foreach vt,$(KIT_VTS),\
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

KIT_LIBS_SS := $(call kit_libs,SS)
KIT_LIBS_TT := $(call kit_libs,TT)
KIT_LIBS_FF := $(call kit_libs,FF)

KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_CELL_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_RC := $(KIT_DIR)/setRC.tcl
KIT_RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
KIT_LAYER_MAP := $(KIT_DIR)/KLayout/asap7.lyt

# SRAM macros: one typical view serves every corner
SRAM_MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/lef/$(macro).lef)
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT_LIB_DIR)/$(macro).lib)
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/gds/$(macro).gds)

# cells kept out of synthesis
# DFFHQx4 has no scan twin, scan flops come in by the flow's own swap, SLVT
# stays out of flops and clock gates, and only the LVT x1 gate is inferred.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* \
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL \
  ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
KIT_CLOCK_GATE := ICGx1_ASAP7_75t_L
