# equivalence of each level with its RTL, scan held off

EQUIV_BUILD := $(BUILD)/equiv
EQUIV_SCAN_OUTPUTS := scan_out

# netlists
# The newest stage DEF of a level, or its synthesized netlist before the
# layout starts. A Verilog netlist can be given in its place.
equiv_latest = $(or $(lastword $(foreach stage,$(STAGES),$(wildcard $(BUILD)/$(1)/$(stage).def))),$(BUILD)/$(1)/synth.v)
EQUIV_LANE_NETLIST ?= $(call equiv_latest,chest_lane)
EQUIV_TOP_NETLIST ?= $(call equiv_latest,chest)
EQUIV_LANE_STAGES ?= $(BUILD)/chest_lane/stages
EQUIV_TOP_STAGES ?= $(BUILD)/chest/stages

# $(1) level, $(2) sources, $(3) netlist, $(4) stages of its synthesis,
# $(5) libraries, $(6) LEFs for a DEF, $(7) more reference options,
# $(8) more edits of the netlist copy
# The synthesis stages name black boxes without defining them, and eqcheck
# then leaves out every stage, so each copy that lacks them gets the boxes
# appended. Synthesis by activity writes them into the stages itself.
define equiv_recipe
	@test -f $(3) || (echo "equiv: no netlist $(3)"; false)
	@rm -rf $(EQUIV_BUILD)/$(1)
	@mkdir -p $(EQUIV_BUILD)/$(1)/in
	@echo "equiv: $(1), $(3) against $(2)"

	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(5)) $(7) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --findings $(EQUIV_BUILD)/$(1)/in/ref.findings -o $(EQUIV_BUILD)/$(1)/in/ref.v $(2) \
	  > $(EQUIV_BUILD)/$(1)/ref.log 2>&1 || (tail -20 $(EQUIV_BUILD)/$(1)/ref.log; false)

	$(if $(filter %.def,$(3)),@EQUIV_LEFS="$(6)" EQUIV_DEF=$(3) EQUIV_NETLIST=$(EQUIV_BUILD)/$(1)/layout.v \
	  $(PNR) -threads $(THREADS) -no_splash -exit tools/equiv/write_netlist.tcl \
	  > $(EQUIV_BUILD)/$(1)/layout.log 2>&1 || (tail -20 $(EQUIV_BUILD)/$(1)/layout.log; false))
	python3 tools/equiv/scan_off.py $(if $(filter %.def,$(3)),$(EQUIV_BUILD)/$(1)/layout.v,$(3)) \
	  $(EQUIV_BUILD)/$(1)/in/net.v --top $(1) $(addprefix --drop ,$(EQUIV_SCAN_OUTPUTS)) $(8)

	@cp -r $(4) $(EQUIV_BUILD)/$(1)/in/stages
	@box=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(EQUIV_BUILD)/$(1)/in/ref.v.boxes | head -1); \
	for stage in $(EQUIV_BUILD)/$(1)/in/stages/*.v; do \
	  grep -q "^module $$box\b" $$stage || cat $(EQUIV_BUILD)/$(1)/in/ref.v.boxes >> $$stage; done
	@for stage in $(EQUIV_BUILD)/$(1)/in/stages/*.v.gz; do \
	  [ -e "$$stage" ] && gzip -c $(EQUIV_BUILD)/$(1)/in/ref.v.boxes >> $$stage; done; true

	@{ cat tools/equiv/$(1).yaml; echo "threads: $(THREADS)"; \
	  echo "liberty_files: [$$(echo $(strip $(5)) | sed 's/ /, /g')]"; } > $(EQUIV_BUILD)/$(1)/job.yaml
	@cd $$(readlink -f $(EQUIV_BUILD)/$(1)) && { \
	  $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E "Verdict|Found difference|suspect" eqcheck.out | cut -c 1-400 | head -8; \
	  python3 -c 'import json; report = json.load(open("report.json")); \
	    print("equiv: hints:", report["hints"][:200]); \
	    print("equiv: %.0f s, %.1f GB" % (report["resources"]["wall_s"], report["resources"]["peak_rss_mb"] / 1024))' \
	    2>/dev/null; \
	  echo "equiv: $(1) exit $$status"; \
	  exit $$status; }
endef

# eqcheck runs in the resolved folder of build/ with every input in in/ below
# it, because it refuses a path through a link and inputs in its own folder.
equiv-lane:
	$(call equiv_recipe,chest_lane,$(LANE_RTL),$(EQUIV_LANE_NETLIST),$(EQUIV_LANE_STAGES),$(KIT_LIBS_SS),\
	  $(KIT_TECH_LEF) $(KIT_CELL_LEFS))

# The lanes are black boxes here, compared at their pins, and the lane's
# own proof covers their inside. The RTL ties each lane's scan inputs low
# while the layout threads the chains through them, so the copy ties them
# low too. That is sound because the lane proof leaves scan_in free.
equiv-top:
	$(call equiv_recipe,chest,$(TOP_RTL),$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_STAGES),$(KIT_LIBS_SS) $(SRAM_LIBS),\
	  $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEFS) $(BUILD)/chest_lane/chest_lane.lef,\
	  --blackbox chest_lane,--tie chest_lane.scan_in)

.PHONY: equiv-lane equiv-top
