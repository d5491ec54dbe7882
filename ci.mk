# continuous integration
# Each step fails the run on its own miss. The flow runs at full size through
# detailed routing at both levels, and its reports are held to the pending list.

CI := $(BUILD)/ci

.PHONY: ci ci-lock ci-model ci-function ci-gates ci-flow ci-early ci-layout-gate ci-floorplan ci-equiv ci-bench-faults ci-directed

ci: ci-lock ci-model ci-function ci-gates ci-directed ci-flow ci-early ci-layout-gate ci-floorplan ci-equiv ci-bench-faults

ci-lock:
	signoff lock

ci-model:
	python3 -B -m unittest discover -s model
	python3 -B model/check_cases.py

ci-function:
	signoff run signoff/chest.toml --only lock,design,bench,coverage,mutants --out $(CI)/chest-function
	signoff run signoff/chest_lane.toml --only lock,design,bench,coverage,mutants --out $(CI)/chest_lane-function

# The sign-off's bench sees only the ports, so the unit and SRAM clock gates
# are checked by the project's own runs of the bench.
ci-gates:
	$(MAKE) check-gates
	$(MAKE) check-sram-clocks

# the staging register after reg_rst_n and the evaluation rate at every lane count
ci-directed:
	$(MAKE) check-directed

ci-flow:
	$(MAKE) chest_lane-10_eco
	$(MAKE) chest_lane-views
	$(MAKE) chest-10_eco

ci-early:
	signoff run signoff/chest_lane.toml --early $(BUILD)/chest_lane/6_place.def --out $(CI)/chest_lane-early
	signoff run signoff/chest.toml --early $(BUILD)/chest/6_place.def --out $(CI)/chest-early

# The gate reads the routed database afresh and holds its facts to the
# pending list.
GATE_STAGE ?= 10_eco
export GATE_STAGE

ci-layout-gate: $(foreach level,chest_lane chest,$(foreach mode,func shift,ci-gate-$(level)-$(mode)))

ci-gate-%: export GATE_MODE = $(lastword $(subst -, ,$*))
ci-gate-chest_lane-%:
	$(call pnr_recipe,chest_lane,flow/gate.tcl,$*)
	python3 scripts/layout_gate.py $(BUILD)/chest_lane/gate_$*.rpt $(BUILD)/chest_lane/$(GATE_STAGE).drc.rpt chest_lane $* tb/pending

ci-gate-chest-%:
	$(call pnr_recipe,chest,flow/gate.tcl,$*)
	python3 scripts/layout_gate.py $(BUILD)/chest/gate_$*.rpt $(BUILD)/chest/$(GATE_STAGE).drc.rpt chest $* tb/pending

ci-floorplan:
	$(MAKE) chest_lane-check
	$(MAKE) chest-check

ci-equiv:
	$(MAKE) equiv-lane
	$(MAKE) equiv-top

# the bench against its deliberate faults
ci-bench-faults:
	$(MAKE) bench-faults
