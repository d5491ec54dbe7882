# Team tools: gatesyn (synthesis), laypnr (place and route), poppy
# (simulation), eqcheck (equivalence). Nothing outside tools/ names them.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 4

# options of the place-and-route tool, read by every layout stage
PNR_HOOK_FILES := tools/pnr_hooks.tcl

# synthesis
# $(1) level, $(2) sources, $(3) constraints, $(4) black boxes, $(5) their views,
# $(6) output folder when it is not the level's own, $(7) 1 for a counting run by unit
define synth_recipe
	@mkdir -p $(or $(6),$(BUILD)/$(1))
	SYNTH_TOP=$(1) SYNTH_OUT=$(or $(6),$(BUILD)/$(1)) SYNTH_UNITS=$(7) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) \
	SYNTH_LIBS="$(KIT_LIBS_SS)" SYNTH_MACRO_LIBS="$(5)" SYNTH_BLACKBOXES="$(4)" \
	SYNTH_DONT_USE="$(KIT_DONT_USE)" SYNTH_CLOCK_GATE=$(KIT_CLOCK_GATE) THREADS=$(THREADS) \
	SYNTH_ACTIVITY=$(SYNTH_ACTIVITY_$(1)) SYNTH_ACTIVITY_SCOPE=$(SYNTH_ACTIVITY_SCOPE_$(1)) SYNTH_POWER_WEIGHT=$(SYNTH_POWER_WEIGHT) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) tools/synth.tcl > $(or $(6),$(BUILD)/$(1))/synth.log 2>&1 || (tail -30 $(or $(6),$(BUILD)/$(1))/synth.log; false)
	@grep -E "FLOW-04[0-2]" $(or $(6),$(BUILD)/$(1))/synth.log || true
endef

# layout stage: $(1) level, $(2) stage script, $(3) corner where the stage takes one
pnr_log = $(BUILD)/$(1)/logs/$(basename $(notdir $(2)))$(if $(3),_$(3)).log
define pnr_recipe
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) STAGE=$(basename $(notdir $(2))) CORNER=$(3) PNR_HOOKS=$(abspath tools/pnr_hooks.tcl) \
	$(PNR) -threads $(or $(LEVEL_THREADS_$(1)),$(THREADS)) -no_splash -exit -log $(call pnr_log,$(1),$(2),$(3)) $(2) \
	  > /dev/null 2>&1 || (tail -40 $(call pnr_log,$(1),$(2),$(3)); false)
endef

# a session of its own on a level: $(1) level, $(2) script, $(3) log name.
# The script's settings go in front of the call.
pnr_session = LEVEL=$(1) STAGE=$(basename $(notdir $(2))) PNR_HOOKS=$(abspath tools/pnr_hooks.tcl) \
  $(PNR) -threads $(THREADS) -no_splash -exit -log $(BUILD)/$(1)/logs/$(3).log $(2) \
  > /dev/null 2>&1 || (tail -40 $(BUILD)/$(1)/logs/$(3).log; false)

# simulation and equivalence, for other targets
SIM_RUN = $(SIM) sim
EQUIV_RUN = $(EQUIV) --config
