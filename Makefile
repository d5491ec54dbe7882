BUILD := build
IMAGE_STAGE ?= 6_place
LEVELS := chest_lane chest

include flow/kit.mk
include tools/tools.mk

.PHONY: all FORCE
all: chest-place

# sources
# The design files name the RTL when they exist, else every file under rtl/.
rtl_files = $(shell python3 scripts/design_files.py $(1) 2>/dev/null)
TOP_RTL := $(or $(call rtl_files,design.json),$(sort $(wildcard rtl/*.sv)))
LANE_RTL := $(or $(call rtl_files,designs/chest_lane.json),rtl/chest_lane.sv rtl/chest_lane_multiplier.sv)

# content stamps
# A stage runs again when the content of what it reads changes, not its date.
stamp = @mkdir -p $(dir $@); sha256sum $(filter-out FORCE,$^) > $@.new; \
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# settings handed to the layout scripts
export BUILD_DIR := $(abspath $(BUILD))
export KIT_DIR KIT_TECH_LEF KIT_RC KIT_RCX_RULES KIT_LAYER_MAP
export KIT_CELL_LEFS := $(KIT_CELL_LEFS)
export KIT_CELL_GDS := $(KIT_CELL_GDS)
export KIT_LIBS_SS := $(KIT_LIBS_SS)
export KIT_LIBS_TT := $(KIT_LIBS_TT)
export KIT_LIBS_FF := $(KIT_LIBS_FF)
export SRAM_LEFS := $(SRAM_LEFS)
export SRAM_LIBS := $(SRAM_LIBS)

# The last stage of each level gives its views, netlist and GDS: the ECO
# round on the routed database, or 9_final with FINAL_STAGE=9_final.
FINAL_STAGE ?= 10_eco

# Placement and routing results follow the thread count, so each level
# keeps its own, whatever THREADS says.
LEVEL_THREADS_chest_lane := 4
LEVEL_THREADS_chest := 4

# lane views read by the top
LANE_VIEW_STAGE ?= $(FINAL_STAGE)
LANE_VIEWS := $(BUILD)/chest_lane/chest_lane.lef \
	$(foreach corner,SS TT FF,$(BUILD)/chest_lane/chest_lane_$(corner).lib)
export LANE_VIEW_STAGE

# activity for synthesis
# With SYNTH_POWER_WEIGHT above 0, synthesis weighs power by the ports of each
# level over the bench run workload's power window, on the RTL (activity.mk).
# It is off by default: at weight 1 it took full-load standard-cell power
# from 32.5 to 29.2 mW, but the routed top then missed setup by 5 to 39 ps
# and insertion by up to 17 ps, in runs that differed only in synthesis
# effort and in the lane's view (runs/power-2.0-attempts.rst).
SYNTH_POWER_WEIGHT ?= 0
SYNTH_EFFORT ?= medium
ACTIVITY_DIR := $(BUILD)/activity
ifneq ($(SYNTH_POWER_WEIGHT),0)
SYNTH_ACTIVITY_chest := $(ACTIVITY_DIR)/chest.vcd
SYNTH_ACTIVITY_chest_lane := $(ACTIVITY_DIR)/chest_lane.vcd
SYNTH_ACTIVITY_SCOPE_chest_lane := chest_tb/dut/g_lane[0]/u_lane
endif

# synthesis
$(BUILD)/chest_lane/synth.sum: $(LANE_RTL) constraints/chest_lane.func.sdc tools/synth.tcl flow/kit.mk \
  $(SYNTH_ACTIVITY_chest_lane) FORCE
	$(stamp)
$(BUILD)/chest_lane/synth.v: $(BUILD)/chest_lane/synth.sum
	$(call synth_recipe,chest_lane,$(LANE_RTL),constraints/chest_lane.func.sdc,,)

# The top is synthesized against the lane's SS view, so the lane is built
# through its views first. (The view was once taken only where it existed when
# make started, and a single make from an empty build folder then laid out a
# top synthesized without it; the next make synthesized it again.)
TOP_BOX_LIB := $(BUILD)/chest_lane/chest_lane_SS.lib
$(BUILD)/chest/synth.sum: $(TOP_RTL) constraints/chest.func.sdc tools/synth.tcl flow/kit.mk $(TOP_BOX_LIB) \
  $(SYNTH_ACTIVITY_chest) FORCE
	$(stamp)
$(BUILD)/chest/synth.v: $(BUILD)/chest/synth.sum
	$(call synth_recipe,chest,$(TOP_RTL),constraints/chest.func.sdc,chest_lane,$(SRAM_LIBS) $(TOP_BOX_LIB))

# cells by unit, from a run that keeps the modules
chest-units: $(BUILD)/chest/synth.v
	$(call synth_recipe,chest,$(TOP_RTL),constraints/chest.func.sdc,chest_lane,$(SRAM_LIBS) $(TOP_BOX_LIB),$(BUILD)/chest/units,1)
.PHONY: chest-units

# layout stages
# Each stage reads the database of the one before it and writes its own.
STAGES := 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_place 7_cts 8_route 9_final 10_eco
FLOW_COMMON := flow/common.tcl flow/scan_order.tcl flow/spares.tcl flow/kit.mk $(PNR_HOOK_FILES)

define level_rules
$(BUILD)/$(1)/%.sum: flow/%.tcl flow/$(1).tcl $(FLOW_COMMON) constraints/$(1).func.sdc constraints/$(1).shift.sdc FORCE
	$$(stamp)
$(BUILD)/$(1)/%.odb: $(BUILD)/$(1)/%.sum
	$$(call pnr_recipe,$(1),flow/$$*.tcl)
$(1)-synth: $(BUILD)/$(1)/synth.v
$(foreach stage,$(STAGES),$(1)-$(stage): $(BUILD)/$(1)/$(stage).odb
)
$(1)-floorplan: $(1)-1_floorplan
$(1)-pdn: $(1)-2_pdn
$(1)-scan: $(1)-5_scan_stitch
$(1)-place: $(1)-6_place
$(1)-cts: $(1)-7_cts
$(1)-route: $(1)-8_route
$(1)-final: $(1)-9_final
$(1)-eco: $(1)-10_eco
$(1)-gds: $(BUILD)/$(1)/$(1).gds
$(1)-check:
	python3 scripts/check_floorplan.py $(1)
$(1)-image: $(BUILD)/$(1)_$(IMAGE_STAGE).png
.PHONY: $(1)-synth $(foreach stage,$(STAGES),$(1)-$(stage)) $(1)-floorplan $(1)-pdn $(1)-scan \
  $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-eco $(1)-gds $(1)-check $(1)-image
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

$(BUILD)/chest_lane/1_floorplan.sum: $(BUILD)/chest_lane/synth.v
$(BUILD)/chest/1_floorplan.sum: $(BUILD)/chest/synth.v $(LANE_VIEWS)
$(foreach level,$(LEVELS),$(foreach index,2 3 4 5 6 7 8 9 10,$(eval \
  $(BUILD)/$(level)/$(word $(index),$(STAGES)).sum: $(BUILD)/$(level)/$(word $(shell expr $(index) - 1),$(STAGES)).odb)))

# lane views for the top, one session a corner
$(BUILD)/chest_lane/views.sum: flow/views.tcl flow/common.tcl constraints/chest_lane.views.sdc \
  constraints/chest_lane.func.sdc $(BUILD)/chest_lane/$(LANE_VIEW_STAGE).odb FORCE
	$(stamp)
$(LANE_VIEWS) &: $(BUILD)/chest_lane/views.sum
	$(call pnr_recipe,chest_lane,flow/views.tcl,SS)
	$(call pnr_recipe,chest_lane,flow/views.tcl,TT)
	$(call pnr_recipe,chest_lane,flow/views.tcl,FF)
chest_lane-views: $(LANE_VIEWS)
.PHONY: chest_lane-views

# GDS
# The cells' layout comes from the kit's GDS and the lane's from its own.
# The SRAM macros have no layout in the kit, so their cells stay empty.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
gds_merge = $(GDS_PYTHON) flow/gds_merge.py --def $(BUILD)/$(1)/$(FINAL_STAGE).def --top $(1) \
  --tech $(KIT_LAYER_MAP) --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(2) --gds $(KIT_CELL_GDS) $(3) \
  --empty $(4) --out $(BUILD)/$(1)/$(1).gds > $(BUILD)/$(1)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/gds.log; false)

$(BUILD)/chest_lane/chest_lane.gds: $(BUILD)/chest_lane/$(FINAL_STAGE).odb flow/gds_merge.py
	$(call gds_merge,chest_lane,,,)
$(BUILD)/chest/chest.gds: $(BUILD)/chest/$(FINAL_STAGE).odb $(BUILD)/chest_lane/chest_lane.gds flow/gds_merge.py
	$(call gds_merge,chest,$(SRAM_LEFS) $(BUILD)/chest_lane/chest_lane.lef,$(BUILD)/chest_lane/chest_lane.gds,'fakeram*')

# pictures, drawn by OpenROAD from the DEF
$(BUILD)/%_$(IMAGE_STAGE).png: $(BUILD)/%/$(IMAGE_STAGE).odb
	QT_QPA_PLATFORM=offscreen LEVEL=$* IMAGE_STAGE=$(IMAGE_STAGE) openroad -no_splash -no_init -threads $(THREADS) \
	  -exit flow/image.tcl > $(BUILD)/$*/logs/image_$(IMAGE_STAGE).log 2>&1

# spare cells marked on the final floorplan, drawn by KLayout
# picture of the routed top for the README, drawn from the DEF
$(BUILD)/chest_readme.png: $(BUILD)/chest/$(FINAL_STAGE).odb flow/readme_picture.py
	python3 flow/readme_picture.py --def $(BUILD)/chest/$(FINAL_STAGE).def \
	  --lef $(KIT_CELL_LEFS) $(SRAM_LEFS) $(BUILD)/chest_lane/chest_lane.lef --out $@
readme-picture: $(BUILD)/chest_readme.png
.PHONY: readme-picture

$(BUILD)/%_spares.png: $(BUILD)/%/$(FINAL_STAGE).odb flow/spare_picture.py
	$(GDS_PYTHON) flow/spare_picture.py --def $(BUILD)/$*/$(FINAL_STAGE).def \
	  --lef $(SRAM_LEFS) $(BUILD)/chest_lane/chest_lane.lef --out $@
$(foreach level,$(LEVELS),$(eval $(level)-spare-picture: $(BUILD)/$(level)_spares.png))
.PHONY: $(addsuffix -spare-picture,$(LEVELS))

FORCE:

# equivalence checking and continuous integration
include tools/equiv.mk
include release.mk
include endpoints.mk
include trial.mk
include ci.mk
include signoff.mk
include tools/checks.mk
include eco.mk
include faults.mk
include metal.mk
include metal_checks.mk
include handoff.mk
include activity.mk

# one layout stage alone, on the databases that its build folder holds,
# without the stamps: make pnr-stage PNR_LEVEL=chest PNR_STAGE=7_cts BUILD=...
pnr-stage:
	$(call pnr_recipe,$(PNR_LEVEL),flow/$(PNR_STAGE).tcl,$(PNR_CORNER))
.PHONY: pnr-stage

# port registers against the mean clock arrival on the top's final stage
PORT_CLOCK_STAGE ?= $(FINAL_STAGE)
port-clocks: export PORT_CLOCK_STAGE := $(PORT_CLOCK_STAGE)
port-clocks:
	$(call pnr_recipe,chest,flow/port_clock_report.tcl,SS)
	$(call pnr_recipe,chest,flow/port_clock_report.tcl,TT)
	$(call pnr_recipe,chest,flow/port_clock_report.tcl,FF)
	@for corner in SS TT FF; do head -3 $(BUILD)/chest/$(PORT_CLOCK_STAGE).port_clocks_$$corner.txt; \
	  tail -1 $(BUILD)/chest/$(PORT_CLOCK_STAGE).port_clocks_$$corner.txt; done
.PHONY: port-clocks
