# Release 1.1: the framing check, as a functional ECO on the release 1.0 top
#
# eco/ holds the change as patches. The release 1.0 sources are never
# edited: a copy under $(ECO)/src takes the patches, is synthesized with the
# release 1.0 settings, and the ECO stage changes the routed 1.0 top
# database by the difference. The lanes and their views are 1.0's.

ECO := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC := $(ECO)/src
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# patched copy of the sources
$(ECO)/src.sum: $(ECO_PATCHES) scripts/eco_tree.py design.json $(TOP_RTL) $(wildcard tb/*.sv) FORCE
	$(stamp)
$(ECO_SRC)/design.json: $(ECO)/src.sum
	python3 scripts/eco_tree.py $(ECO_SRC) $(ECO_PATCHES)
$(ECO_RTL): $(ECO_SRC)/design.json
	@test -f $@

# The lanes are release 1.0's: the ECO's level folder links them, so that the
# layout scripts and the checks find them where they find them for 1.0.
$(ECO)/chest_lane:
	@mkdir -p $(ECO)
	ln -sfn ../chest_lane $@

# synthesis of the patched copy, with the release 1.0 settings and views
$(ECO)/chest/synth.sum: $(ECO_RTL) constraints/chest.func.sdc tools/synth.tcl flow/kit.mk \
  $(BUILD)/chest_lane/chest_lane_SS.lib FORCE
	$(stamp)
$(ECO)/chest/synth.v: $(ECO)/chest/synth.sum
	$(call synth_recipe,chest,$(ECO_RTL),constraints/chest.func.sdc,chest_lane,$(SRAM_LIBS) $(BUILD)/chest_lane/chest_lane_SS.lib,$(ECO)/chest)

eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO)/chest/synth.v
.PHONY: eco-src eco-synth

# registers that the patch changes
# Bit-level netlists of both RTL trees are compared register by register,
# and the patched design's synthesized netlist gives the cones to copy.
eco_rtl_json = yosys -q -l $(2).log -p "read_liberty -lib $(SRAM_LIBS) $(filter %SEQ_LVT_SS_nldm_220123.lib,$(KIT_LIBS_SS)); \
  read_slang --ignore-assertions --blackboxed-module chest_lane --top chest $(1); hierarchy -top chest; \
  proc; flatten; memory -nordff; opt_clean; techmap; opt_clean; write_json $(2)" > /dev/null || (tail -20 $(2).log; false)

$(ECO)/cones/old.json: $(TOP_RTL)
	@mkdir -p $(@D)
	$(call eco_rtl_json,$(TOP_RTL),$@)
$(ECO)/cones/new.json: $(ECO_RTL)
	@mkdir -p $(@D)
	$(call eco_rtl_json,$(ECO_RTL),$@)
$(ECO)/cones/patch.tcl: $(ECO)/cones/old.json $(ECO)/cones/new.json $(ECO)/chest/synth.v $(BUILD)/chest/synth.v \
  scripts/eco_cones.py checks/netlist.py
	python3 scripts/eco_cones.py --old $(ECO)/cones/old.json --new $(ECO)/cones/new.json \
	  --netlist $(ECO)/chest/synth.v --old-netlist $(BUILD)/chest/synth.v --tcl $@ --report $(ECO)/cones/report.txt

eco-cones: $(ECO)/cones/patch.tcl
.PHONY: eco-cones

# the ECO stage on the routed 1.0 top
ECO_START := $(BUILD)/chest/$(FINAL_STAGE).odb
$(ECO)/chest/11_eco.sum: flow/eco.tcl $(FLOW_COMMON) flow/chest.tcl constraints/chest.func.sdc constraints/chest.shift.sdc \
  $(ECO_START) $(BUILD)/chest/5_scan_stitch.scan_chains.txt $(ECO)/cones/patch.tcl $(LANE_VIEWS) FORCE
	$(stamp)
# a layout session on the ECO's folder: $(1) script, $(2) log name
eco_session = BUILD_DIR=$(abspath $(ECO)) LEVEL=chest STAGE=$(2) \
  PNR_HOOKS=$(abspath tools/pnr_hooks.tcl) $(PNR) -threads $(LEVEL_THREADS_chest) -no_splash -exit \
  -log $(ECO)/chest/logs/$(2).log $(1) > /dev/null 2>&1 || (tail -40 $(ECO)/chest/logs/$(2).log; false)

$(ECO)/chest/11_eco.odb: $(ECO)/chest/11_eco.sum | $(ECO)/chest_lane
	@mkdir -p $(ECO)/chest/logs
	ECO_START=$(abspath $(ECO_START)) ECO_PATCH=$(abspath $(ECO)/cones/patch.tcl) \
	ECO_CHAINS=$(abspath $(BUILD)/chest/5_scan_stitch.scan_chains.txt) $(call eco_session,flow/eco.tcl,11_eco)

# the layout gate of CI on the ECO's routed database
eco-gate: $(ECO)/chest/11_eco.odb
	@mkdir -p $(ECO)/chest/logs
	GATE_STAGE=11_eco $(call eco_session,flow/gate.tcl,gate)
	python3 scripts/layout_gate.py $(ECO)/chest/gate.rpt $(ECO)/chest/11_eco.drc.rpt chest_eco signoff/pending
.PHONY: eco-gate

eco: $(ECO)/chest/11_eco.odb
.PHONY: eco

# equivalence of the ECO's netlist with the patched RTL
eco-equiv:
	$(MAKE) --no-print-directory equiv-top EQUIV_BUILD=$(ECO)/equiv TOP_RTL="$(ECO_RTL)" \
	  EQUIV_TOP_NETLIST=$(ECO)/chest/11_eco.def EQUIV_TOP_STAGES=$(ECO)/chest/stages
.PHONY: eco-equiv

# views of the ECO's top, one corner a session
ECO_VIEWS := $(ECO)/chest/chest.lef $(foreach corner,SS TT FF,$(ECO)/chest/chest_$(corner).lib)
$(ECO)/chest/views.sum: flow/views.tcl flow/common.tcl constraints/chest.views.sdc constraints/chest.func.sdc \
  $(ECO)/chest/11_eco.odb $(LANE_VIEWS) FORCE
	$(stamp)
$(ECO_VIEWS) &: $(ECO)/chest/views.sum
	LANE_VIEW_STAGE=11_eco CORNER=SS $(call eco_session,flow/views.tcl,views_SS)
	LANE_VIEW_STAGE=11_eco CORNER=TT $(call eco_session,flow/views.tcl,views_TT)
	LANE_VIEW_STAGE=11_eco CORNER=FF $(call eco_session,flow/views.tcl,views_FF)
eco-views: $(ECO_VIEWS)
.PHONY: eco-views

# GDS of the ECO's top, with the 1.0 lane's
$(ECO)/chest/chest.gds: $(ECO)/chest/11_eco.odb $(BUILD)/chest_lane/chest_lane.gds flow/gds_merge.py
	$(GDS_PYTHON) flow/gds_merge.py --def $(ECO)/chest/11_eco.def --top chest \
	  --tech $(KIT_LAYER_MAP) --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEFS) $(BUILD)/chest_lane/chest_lane.lef \
	  --gds $(KIT_CELL_GDS) $(BUILD)/chest_lane/chest_lane.gds --empty 'fakeram*' --out $@ \
	  > $(ECO)/chest/logs/gds.log 2>&1 || (tail -20 $(ECO)/chest/logs/gds.log; false)
eco-gds: $(ECO)/chest/chest.gds
.PHONY: eco-gds

# the project's checks on the ECO's layout, with the 1.0 lanes and the
# patched RTL and testbench
ECO_CHECKS := check-insertion check-flat-timing check-cells check-scan check-xprop check-gates check-power
$(addprefix eco-,$(ECO_CHECKS)): eco-check-%: | $(ECO)/chest_lane
	$(MAKE) --no-print-directory check-$* BUILD=$(ECO) CHECK_TOP_STAGE=11_eco CHECK_LANE_STAGE=$(FINAL_STAGE) \
	  CHECK_RTL="$(ECO_RTL)" CHECK_TB=$(ECO_SRC)/tb/chest_tb.sv CHECK_DESIGN=$(ECO_SRC)/design.json \
	  CHECK_GATE_CHECK=$(ECO_SRC)/tb/chest_gate_check.sv
eco-checks:
	@failed=""; for check in $(ECO_CHECKS); do \
	  echo "== eco-$$check"; $(MAKE) --no-print-directory eco-$$check || failed="$$failed $$check"; done; \
	  if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi
.PHONY: eco-checks $(addprefix eco-,$(ECO_CHECKS))

# mutants of the new logic, which sign-off's draw over the whole design
# seldom reaches
eco-mutants: $(ECO_SRC)/design.json $(BUILD)/checks/cells/clock_gates.v eco/mutants.tsv scripts/eco_mutants.py
	python3 scripts/eco_mutants.py --tree $(ECO_SRC) --list eco/mutants.tsv --out $(ECO)/mutants \
	  --sim "$(check_sim)" --models "$(BUILD)/checks/cells/clock_gates.v checks/sram_models.sv" \
	  --design $(ECO_SRC)/design.json
.PHONY: eco-mutants

# picture of the ECO's top for runs/, supply grid hidden
$(ECO)/chest_11_eco.png: $(ECO)/chest/11_eco.odb flow/picture.tcl | $(ECO)/chest_lane
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(abspath $(ECO)) LEVEL=chest IMAGE_STAGE=11_eco IMAGE_WIDTH=900 OUT=$@ \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/picture.tcl > $(ECO)/chest/logs/picture.log 2>&1
eco-picture: $(ECO)/chest_11_eco.png
.PHONY: eco-picture
