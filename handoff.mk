# top views, one session a corner, as the lane's
VIEW_CORNERS := SS TT FF
TOP_VIEWS := $(BUILD)/chest/chest.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/chest/chest_$(corner).lib)
$(BUILD)/chest/views.sum: flow/views.tcl flow/common.tcl constraints/chest.views.sdc constraints/chest.func.sdc \
  $(BUILD)/chest/$(FINAL_STAGE).odb $(LANE_VIEWS) FORCE
	$(stamp)
$(TOP_VIEWS) &: $(BUILD)/chest/views.sum
	$(call pnr_recipe,chest,flow/views.tcl,SS)
	$(call pnr_recipe,chest,flow/views.tcl,TT)
	$(call pnr_recipe,chest,flow/views.tcl,FF)
$(TOP_VIEWS): LANE_VIEW_STAGE = $(FINAL_STAGE)
chest-views: $(TOP_VIEWS)

# hand-off views
# Each level's views are taken from its last stage and collected in one
# folder with a list of checksums, beside the power reports as make
# check-power left them. Earlier releases hand off from their own commits
# (release.mk).
RELEASE := 3.0
HANDOFF := $(BUILD)/handoff-$(RELEASE)
HANDOFF_MODES := func shift
HANDOFF_ROOT_chest_lane := $(BUILD)
HANDOFF_STAGE_chest_lane := $(FINAL_STAGE)
HANDOFF_ROOT_chest := $(BUILD)
HANDOFF_STAGE_chest := $(FINAL_STAGE)
HANDOFF_CHECKS := $(abspath $(BUILD))/checks
HANDOFF_LOG := handoff_$(RELEASE)
HANDOFF_PORTS := $(BUILD)/handoff_ports-$(RELEASE)

# One parasitics file for each RC model of the extraction rules, which count
# their models on the DensityRate line.
HANDOFF_RC_MODELS := $(shell awk '$$1 == "DensityRate" { for (i = 0; i < $$2; i++) print i }' $(KIT_RCX_RULES) 2>/dev/null)

# supply straps that the abstract must show
HANDOFF_STRAP_LAYERS_chest := M8 M9
HANDOFF_STRAP_LAYERS_chest_lane := M6

# files of each level
define handoff_level
HANDOFF_PHYSICAL_$(1) := $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).pv.v $(HANDOFF)/$(1)/$(1).spares.csv \
  $(foreach model,$(HANDOFF_RC_MODELS),$(HANDOFF)/$(1)/$(1)_rc_model$(model).spef)
HANDOFF_FILES_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $$(HANDOFF_PHYSICAL_$(1)) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc)

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_ROOT_$(1))/$(1)/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_ROOT_$(1))/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# netlist as sign-off reads it, without taps and fill
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_ROOT_$(1))/$(1)/$(HANDOFF_STAGE_$(1)).odb
	@mkdir -p $$(@D)
	cp $(HANDOFF_ROOT_$(1))/$(1)/$(HANDOFF_STAGE_$(1)).v $$@

# abstract with its straps, netlist with taps, fill and supplies, parasitics
# and the list of spare cells
$$(HANDOFF_PHYSICAL_$(1)) &: $(HANDOFF_ROOT_$(1))/$(1)/$(HANDOFF_STAGE_$(1)).odb $(HANDOFF_ROOT_$(1))/$(1)/$(1).lef \
  flow/handoff.tcl flow/common.tcl
	@mkdir -p $(HANDOFF)/$(1) $(BUILD)/$(1)/logs
	HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)) HANDOFF_LEF=$(abspath $(HANDOFF_ROOT_$(1))/$(1)/$(1).lef) \
	  HANDOFF_RC_MODELS="$(HANDOFF_RC_MODELS)" HANDOFF_STRAP_LAYERS="$(HANDOFF_STRAP_LAYERS_$(1))" \
	  $(if $(HANDOFF_SPARES_USED_$(1)),HANDOFF_SPARES_USED=$(abspath $(HANDOFF_SPARES_USED_$(1)))) \
	  BUILD_DIR=$(abspath $(HANDOFF_ROOT_$(1))) HANDOFF_STAGE=$(HANDOFF_STAGE_$(1)) \
	  $$(call pnr_session,$(1),flow/handoff.tcl,$(HANDOFF_LOG))
	@grep "^handoff:" $(BUILD)/$(1)/logs/$(HANDOFF_LOG).log

# Constraints with every value resolved, written in one session and read
# back in another, which fails unless every port delay and the worst slacks
# come out the same.
$(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF_ROOT_$(1))/$(1)/$(HANDOFF_STAGE_$(1)).odb constraints/$(1).%.sdc \
  flow/handoff_sdc.tcl flow/common.tcl
	@mkdir -p $$(@D) $(HANDOFF_PORTS) $(BUILD)/$(1)/logs
	HANDOFF_MODE=$$* HANDOFF_ROLE=write HANDOFF_SDC=$$(abspath $$@.new) HANDOFF_PORTS=$(abspath $(HANDOFF_PORTS))/$(1).$$*.ports \
	  BUILD_DIR=$(abspath $(HANDOFF_ROOT_$(1))) HANDOFF_STAGE=$(HANDOFF_STAGE_$(1)) \
	  $$(call pnr_session,$(1),flow/handoff_sdc.tcl,$(HANDOFF_LOG)_sdc_$$*)
	HANDOFF_MODE=$$* HANDOFF_ROLE=check HANDOFF_SDC=$$(abspath $$@.new) HANDOFF_PORTS=$(abspath $(HANDOFF_PORTS))/$(1).$$*.ports \
	  BUILD_DIR=$(abspath $(HANDOFF_ROOT_$(1))) HANDOFF_STAGE=$(HANDOFF_STAGE_$(1)) \
	  $$(call pnr_session,$(1),flow/handoff_sdc.tcl,$(HANDOFF_LOG)_sdc_$$*_check)
	@grep "^handoff_sdc:" $(BUILD)/$(1)/logs/$(HANDOFF_LOG)_sdc_$$*_check.log
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# The top's constraints time the lanes by their views.
$(HANDOFF)/chest/chest.func.sdc $(HANDOFF)/chest/chest.shift.sdc: $(LANE_VIEWS)

# power reports and their activity
# They are named by absolute path, so that make takes them as they are and
# never starts the power runs from here.
HANDOFF_POWER := $(foreach run,$(CHECK_POWER_RUNS),$(foreach suffix,txt rpt saif,$(HANDOFF)/power/$(run).$(suffix)))
$(HANDOFF_CHECKS)/power/%.rpt $(HANDOFF_CHECKS)/power/%.saif:
	@echo "missing $@: run make check-power"; false
$(HANDOFF)/power/%: $(HANDOFF_CHECKS)/power/%
	@for database in $(foreach level,$(LEVELS),$(HANDOFF_ROOT_$(level))/$(level)/$(HANDOFF_STAGE_$(level)).odb); do \
	  test $< -nt $$database || { echo "$< is older than $$database: run make check-power"; exit 1; }; \
	done
	@mkdir -p $(@D)
	cp $< $@

# the masks to make again and the spares used, for a metal-only release
HANDOFF_CHANGE ?=
$(HANDOFF)/chest/masks.txt: $(HANDOFF_ROOT_chest)/chest/masks.txt
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/chest/spares_used.txt: $(HANDOFF_ROOT_chest)/chest/$(HANDOFF_STAGE_chest).spares_used.txt
	@mkdir -p $(@D)
	cp $< $@

# checksums
# A file that no rule made stops the list, so that nothing stale is handed off.
HANDOFF_ALL := $(foreach level,$(LEVELS),$(HANDOFF_FILES_$(level))) $(HANDOFF_POWER) $(HANDOFF_CHANGE)
HANDOFF_NAMES := $(sort $(HANDOFF_ALL:$(HANDOFF)/%=%))
$(HANDOFF)/MANIFEST: $(HANDOFF_ALL)
	@cd $(HANDOFF) && for file in $$(find . -type f ! -name MANIFEST | sed 's|^\./||'); do \
	  case " $(HANDOFF_NAMES) " in *" $$file "*) ;; *) echo "$(HANDOFF)/$$file: not a hand-off file"; exit 1;; esac; \
	done
	cd $(HANDOFF) && sha256sum $(HANDOFF_NAMES) > MANIFEST.new && mv MANIFEST.new MANIFEST

handoff: $(HANDOFF)/MANIFEST
	@echo "handoff: release $(RELEASE), $(words $(HANDOFF_NAMES)) files and MANIFEST in $(HANDOFF)"

# The top's abstract and SS view read alone, under a wrapper.
HANDOFF_READ := $(BUILD)/handoff_read-$(RELEASE)
handoff-read: $(HANDOFF)/chest/chest.lef $(HANDOFF)/chest/chest_SS.lib $(HANDOFF)/chest/chest.func.sdc flow/handoff_read.tcl
	@mkdir -p $(HANDOFF_READ) $(BUILD)/chest/logs
	HANDOFF_CELL=chest HANDOFF_LEF=$(HANDOFF)/chest/chest.lef HANDOFF_LIB=$(HANDOFF)/chest/chest_SS.lib \
	  HANDOFF_SDC=$(HANDOFF)/chest/chest.func.sdc HANDOFF_READ_DIR=$(HANDOFF_READ) \
	  $(call pnr_session,chest,flow/handoff_read.tcl,$(HANDOFF_LOG)_read)
	@grep -E "WARNING|ERROR" $(BUILD)/chest/logs/$(HANDOFF_LOG)_read.log || echo "handoff-read: no warnings while reading"
	@cat $(HANDOFF_READ)/chest.txt

.PHONY: handoff handoff-read chest-views

# mean clock arrival inside the top, from which the port budgets count, at
# each corner in a session of its own (integration notes, Clocks and resets)
MEAN_ARRIVAL := $(BUILD)/mean_arrival
mean-arrival: export MEAN_ARRIVAL_STAGE = $(FINAL_STAGE)
mean-arrival: export MEAN_ARRIVAL_DIR = $(abspath $(MEAN_ARRIVAL))
mean-arrival: $(BUILD)/chest/$(FINAL_STAGE).odb $(LANE_VIEWS) flow/mean_arrival.tcl flow/common.tcl constraints/chest.func.sdc
	@mkdir -p $(MEAN_ARRIVAL)
	$(call pnr_recipe,chest,flow/mean_arrival.tcl,SS)
	$(call pnr_recipe,chest,flow/mean_arrival.tcl,TT)
	$(call pnr_recipe,chest,flow/mean_arrival.tcl,FF)
	@cat $(foreach corner,$(VIEW_CORNERS),$(MEAN_ARRIVAL)/chest_$(corner).txt)
.PHONY: mean-arrival
