ifeq ($(and $(CHECK_DIR),$(ECO_SRC),$(METAL)),)
$(error metal_checks.mk must be included after tools/checks.mk, eco.mk and metal.mk)
endif

# the project's checks on a metal-only change of the top, with the main line's lane
# Each check but the floorplan's runs in a make of its own on the change's
# folder, so that its results go to $(METAL)/checks and the main line's stay
# as they are. The change adds no flop and stitches nothing again, so the
# scan chains are read from the main line's stitching report.
METAL_STAGE := 11_metal
METAL_USED := $(METAL)/chest/$(METAL_STAGE).spares_used.txt
METAL_CHECK_STEPS := metal-check-floorplan metal-check-insertion metal-check-flat-timing metal-check-cells \
  metal-check-scan metal-check-xprop metal-check-gates metal-check-sram-clocks metal-check-gate-levels \
  metal-check-power metal-power-units

metal_check_settings = BUILD=$(METAL) CHECK_TOP_STAGE=$(METAL_STAGE) CHECK_LANE_STAGE=$(FINAL_STAGE) \
  CHECK_CHAINS_BUILD=$(abspath $(BUILD)) CHECK_SPARES_USED=$(abspath $(METAL_USED)) \
  CHECK_RTL="$(ECO_RTL)" CHECK_TB=$(ECO_SRC)/tb/chest_tb.sv CHECK_DESIGN=$(ECO_SRC)/design.json \
  CHECK_GATE_CHECK=$(ECO_SRC)/tb/chest_gate_check.sv CHECK_SRAM_CLOCK_CHECK=$(ECO_SRC)/tb/chest_sram_clock_check.sv \
  CHECK_CASES="$(wildcard $(ECO_SRC)/tests/cases/*/*)"

# The top's floorplan check reads the main line's placed stage and the
# change's final DEF, on which the used spares leave the tie rule.
metal-check-floorplan:
	python3 scripts/check_floorplan.py chest --build $(BUILD) --def $(BUILD)/chest/6_place.def \
	  --final-def $(METAL)/chest/$(METAL_STAGE).def --used $(METAL_USED)

# The layouts are never made from here: a missing database or report fails
# its check.
$(addprefix metal-,check-insertion check-flat-timing check-cells check-scan check-xprop check-gates \
  check-sram-clocks check-gate-levels check-power power-units): metal-%: $(ECO_SRC)/design.json
	@test -e $(METAL)/chest_lane || { echo "metal checks: no $(METAL)/chest_lane, run make metal"; exit 1; }
	$(check_make) $* $(metal_check_settings)

metal-checks: $(ECO_SRC)/design.json
	@failed=""; \
	for step in $(METAL_CHECK_STEPS); do \
	  echo "== $$step"; \
	  $(check_make) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make metal-checks: failed:$$failed"; exit 1; fi; \
	echo "make metal-checks: every step passed"

.PHONY: metal-checks $(METAL_CHECK_STEPS)
