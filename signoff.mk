# sign-off
# Both levels from their sources to GDS, the sign-off command on each, and
# the project's own checks. Every
# step runs even after a miss, and the target fails at the end if any step
# failed.

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STEPS := signoff-bumps signoff-chest_lane signoff-chest check-floorplan check-insertion \
  check-flat-timing check-cells check-scan check-xprop check-gates check-sram-clocks check-directed check-gate-levels \
  check-power equiv-lane equiv-top framing-mutants bench-faults
SIGNOFF_CONFIGS := $(LEVELS)

.PHONY: signoff signoff-layout signoff-bumps check-floorplan $(addprefix signoff-,$(SIGNOFF_CONFIGS))

signoff: signoff-layout
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# the lane and the top
signoff-layout:
	$(MAKE) chest_lane-gds
	$(MAKE) chest_lane-views
	$(MAKE) chest-gds

# The top's supply sources are committed, since every sign-off run reads
# them. They must match the straps of the layout being signed.
signoff-bumps: $(BUILD)/chest/$(FINAL_STAGE).odb
	python3 scripts/bump_sources.py $(BUILD)/chest/$(FINAL_STAGE).def $(BUILD)/chest/bumps.toml
	@cmp -s $(BUILD)/chest/bumps.toml signoff/chest.bumps.toml || \
	  { echo "signoff/chest.bumps.toml does not match the layout's M9 straps; $(BUILD)/chest/bumps.toml does"; false; }

# one whole sign-off run at a time, each in its own folder
# SIGNOFF_FLAGS=--release applies the release bars to every run, and
# SIGNOFF_FLAGS_NAME adds flags to one configuration's run. --record writes
# a run's figures into runs/signoff.csv, where the record check compares
# them. Sign-off refuses it beside --release, so a configuration's figures
# are recorded by a run of their own before a release run.
SIGNOFF_FLAGS ?=
$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$* $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$*)

check-floorplan: chest_lane-check chest-check

# Sign-off's mutant draw, taken from the text of each expression, has no
# mutant in the framing check, so its own list is run against the bench.
framing-mutants: $(BUILD)/checks/cells/clock_gates.v checks/framing_mutants.tsv scripts/framing_mutants.py
	python3 scripts/framing_mutants.py --list checks/framing_mutants.tsv --out $(BUILD)/framing_mutants \
	  --sim "$(check_sim)" --models "$(BUILD)/checks/cells/clock_gates.v checks/sram_models.sv" --design design.json
.PHONY: framing-mutants
