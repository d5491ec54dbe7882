# metal-only change of the routed top
# A gate-level patch (METAL_PATCH, in the format of flow/11_metal.tcl) is
# applied to a copy of the final top database, in a level folder of its own
# that links the lane. Release 2.2 was made so from 2.1, with its patch
# eco/n_scid.gates and the RTL patches of eco/ at its commit; the main line
# holds no patch, and the stage stops until one is named.
METAL := $(BUILD)/metal
METAL_START ?= $(BUILD)/chest/$(FINAL_STAGE).odb
METAL_PATCH ?=
METAL_RELEASE ?=

# The start is read and hashed, never made, so that the change cannot
# rebuild the main line. Build the final top first.
$(METAL)/chest/11_metal.sum: flow/11_metal.tcl $(METAL_PATCH) $(FLOW_COMMON) flow/chest.tcl \
  constraints/chest.func.sdc constraints/chest.shift.sdc FORCE
	@test -n "$(METAL_PATCH)" || { echo "metal: no METAL_PATCH named"; exit 1; }
	@for file in $(METAL_START) $(METAL_START:.odb=.spef) $(LANE_VIEWS); do \
	  test -f $$file || { echo "metal: $$file is not built"; exit 1; }; done
	@mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) $(METAL_START) $(METAL_START:.odb=.spef) $(LANE_VIEWS) > $@.new; \
	  cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(METAL)/chest_lane:
	@mkdir -p $(METAL)
	ln -sfn ../chest_lane $@

# Both steps run in a make of their own with BUILD set to the change's
# folder, so that the layout session and the GDS merge are the main line's.
$(METAL)/chest/11_metal.odb: $(METAL)/chest/11_metal.sum | $(METAL)/chest_lane
	$(MAKE) --no-print-directory metal-layout BUILD=$(METAL) METAL_START=$(abspath $(METAL_START))
$(METAL)/chest/chest.gds: $(METAL)/chest/11_metal.odb flow/gds_merge.py
	$(MAKE) --no-print-directory metal-gds-merge BUILD=$(METAL) FINAL_STAGE=11_metal

metal-layout: export METAL_ECO_START = $(METAL_START)
metal-layout: export METAL_ECO_PATCH = $(abspath $(METAL_PATCH))
metal-layout:
	$(call pnr_recipe,chest,flow/11_metal.tcl)
metal-gds-merge:
	$(call gds_merge,chest,$(SRAM_LEFS) $(BUILD)/chest_lane/chest_lane.lef,$(BUILD)/chest_lane/chest_lane.gds,'fakeram*')

metal: $(METAL)/chest/11_metal.odb
metal-gds: $(METAL)/chest/chest.gds
.PHONY: metal metal-gds metal-layout metal-gds-merge

# nets and spares that the change took, against the start
METAL_KEEP_LAYERS := M6,M7,M8,M9
$(METAL)/chest/11_metal.compare.txt: $(METAL)/chest/11_metal.odb scripts/metal_compare.py
	python3 scripts/metal_compare.py $(METAL_START:.odb=.def) $(METAL)/chest/11_metal.def \
	  --spares $(BUILD)/chest/5_scan_stitch.spares.txt --used $(METAL)/chest/11_metal.spares_used.txt \
	  --keep $(METAL_KEEP_LAYERS) --out $@.new > /dev/null || (tail -20 $@.new; false)
	mv $@.new $@
metal-compare: $(METAL)/chest/11_metal.compare.txt
	@cat $<
.PHONY: metal-compare

# the patched RTL, synthesized with the main line's settings against the lane's view
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
$(ECO_RTL): $(ECO_SRC)/design.json
	@test -f $@
$(ECO)/chest/synth.sum: $(ECO_RTL) constraints/chest.func.sdc tools/synth.tcl flow/kit.mk $(TOP_BOX_LIB) FORCE
	$(stamp)
$(ECO)/chest/synth.v: $(ECO)/chest/synth.sum
	$(call synth_recipe,chest,$(ECO_RTL),constraints/chest.func.sdc,chest_lane,$(SRAM_LIBS) $(TOP_BOX_LIB),$(ECO)/chest)
eco-synth: $(ECO)/chest/synth.v
.PHONY: eco-synth

# equivalence of the changed top with the patched RTL
metal-equiv: $(METAL)/chest/11_metal.odb $(ECO)/chest/synth.v
	$(MAKE) --no-print-directory equiv-top EQUIV_BUILD=$(METAL)/equiv TOP_RTL="$(ECO_RTL)" \
	  EQUIV_TOP_NETLIST=$(METAL)/chest/11_metal.def EQUIV_TOP_STAGES=$(ECO)/chest/stages
.PHONY: metal-equiv

# masks to make again: each layer of the merged GDS against 2.1's
$(METAL)/chest/masks.txt: $(METAL)/chest/chest.gds $(BUILD)/chest/chest.gds flow/mask_compare.py
	$(GDS_PYTHON) flow/mask_compare.py --before $(BUILD)/chest/chest.gds --after $(METAL)/chest/chest.gds \
	  --top chest --lyp $(KIT_DIR)/KLayout/asap7.lyp --out $@.new > /dev/null || (tail -5 $@.new; false)
	mv $@.new $@
metal-masks: $(METAL)/chest/masks.txt
	@cat $<
.PHONY: metal-masks

# picture of the changed region for runs/, drawn by KLayout from the DEF:
# the cells, the changed nets' wires by layer and the used spares
METAL_PICTURE_AREA ?= 160 162 206 186
$(METAL)/chest_11_metal.png: $(METAL)/chest/11_metal.compare.txt flow/metal_picture.py
	$(GDS_PYTHON) flow/metal_picture.py --def $(METAL)/chest/11_metal.def --lef $(KIT_CELL_LEFS) \
	  --nets $$(awk '/^nets changed/ { on = 1; getline; next } /^spares left/ { on = 0 } on { print $$1 }' $<) \
	  --cells $$(awk 'NR > 1 { print $$1 }' $(METAL)/chest/11_metal.spares_used.txt) \
	  --area $(METAL_PICTURE_AREA) --out $@
metal-picture: $(METAL)/chest_11_metal.png
.PHONY: metal-picture

# views of the changed top, one session a corner
METAL_VIEWS := $(METAL)/chest/chest.lef $(foreach corner,SS TT FF,$(METAL)/chest/chest_$(corner).lib)
$(METAL_VIEWS) &: $(METAL)/chest/11_metal.odb flow/views.tcl flow/common.tcl constraints/chest.views.sdc \
  constraints/chest.func.sdc $(LANE_VIEWS)
	$(MAKE) --no-print-directory metal-views-session BUILD=$(METAL)
metal-views-session: export LANE_VIEW_STAGE = 11_metal
metal-views-session:
	$(call pnr_recipe,chest,flow/views.tcl,SS)
	$(call pnr_recipe,chest,flow/views.tcl,TT)
	$(call pnr_recipe,chest,flow/views.tcl,FF)
metal-views: $(METAL_VIEWS)
.PHONY: metal-views metal-views-session

# hand-off of a metal-only release: the changed top's views with the lane's,
# its power reports from make metal-checks, the masks to make again and the
# spares that the change took
metal-handoff: $(METAL_VIEWS) $(METAL)/chest/masks.txt
	@test -n "$(METAL_RELEASE)" || { echo "metal-handoff: no METAL_RELEASE named"; exit 1; }
	$(MAKE) --no-print-directory handoff RELEASE=$(METAL_RELEASE) HANDOFF_ROOT_chest=$(METAL) HANDOFF_STAGE_chest=11_metal \
	  HANDOFF_CHECKS=$(abspath $(METAL))/checks HANDOFF_SPARES_USED_chest=$(METAL)/chest/11_metal.spares_used.txt \
	  HANDOFF_CHANGE="$(BUILD)/handoff-$(METAL_RELEASE)/chest/masks.txt $(BUILD)/handoff-$(METAL_RELEASE)/chest/spares_used.txt"
.PHONY: metal-handoff
