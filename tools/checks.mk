CHECK_DIR := $(BUILD)/checks
CHECK_STAGE ?= $(or $(FINAL_STAGE),9_final)
CHECK_LANE_STAGE ?= $(CHECK_STAGE)
CHECK_TOP_STAGE ?= $(CHECK_STAGE)
CHECK_PARASITICS ?= 1

# The layout's databases are named by absolute path, so that make takes them
# as sources here and never starts a layout stage for a check.
check_db = $(abspath $(BUILD))/$(1)/$(if $(filter chest_lane,$(1)),$(CHECK_LANE_STAGE),$(CHECK_TOP_STAGE)).odb
# A change made after scan stitching reads the chains of the level it started from.
CHECK_CHAINS_BUILD ?= $(abspath $(BUILD))
check_chains = $(CHECK_CHAINS_BUILD)/$(1)/5_scan_stitch.scan_chains.txt
$(abspath $(BUILD))/%.odb:
	@echo "missing $@"; false
$(abspath $(BUILD))/%.txt:
	@echo "missing $@"; false
$(abspath $(BUILD))/%.lib:
	@echo "missing $@"; false

check_make := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
check_missing = { python3 checks/verdict.py $(1); exit 1; }
check_pnr = $(PNR) -threads $(THREADS) -no_splash -exit -log $(1) $(2) > /dev/null 2>&1 || (tail -20 $(1); false)
check_sim = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)

# The project's simulations run at the first clock's period of the design
# file as sign-off's bench does. The simulator's 1 ps resolution rounds a
# half period of 312.5 ps up to 313, so the cycle is given as 626 ps, which
# the bench then also takes for its times, and the power check counts its
# windows in these cycles and scales the power to the design's period.
CHECK_CLOCK_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(or $(CHECK_DESIGN),design.json)"))["clocks"][0]["period_ns"])')
CHECK_SIM_PERIOD := $(shell python3 -c 'import math; print("%.3f" % (2 * math.ceil($(CHECK_CLOCK_PERIOD) * 500 - 1e-9) / 1000))')
check_period = +period_ns=$(CHECK_SIM_PERIOD)

CHECK_RTL ?= $(TOP_RTL)
CHECK_TB ?= tb/chest_tb.sv
CHECK_DESIGN ?= design.json
CHECK_GATE_CHECK ?= tb/chest_gate_check.sv
CHECK_CASES := $(wildcard tests/cases/*/*)

# simulation models of the kit's cells and the SRAMs
CHECK_CELLS := $(CHECK_DIR)/cells/cells.v $(CHECK_DIR)/cells/clock_gates.v
$(CHECK_DIR)/cells/cells.v: flow/kit.mk
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(KIT_LIBS_TT),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"
$(CHECK_DIR)/cells/clock_gates.v: checks/cell_models.py flow/kit.mk
	@mkdir -p $(@D)
	python3 checks/cell_models.py $@ $(KIT_LIBS_TT) --lefs $(KIT_CELL_LEFS)

# netlist and parasitics of each level's database
# database.txt names the database in use, so that a change of stage rebuilds
# what was read from the other one.
define check_netlist_rule
$(CHECK_DIR)/$(1)/database.txt: FORCE
	@mkdir -p $$(@D); echo $(call check_db,$(1)) > $$@.new; cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
$(CHECK_DIR)/$(1)/final.v: $(call check_db,$(1)) $(CHECK_DIR)/$(1)/database.txt checks/netlist.tcl
	@mkdir -p $(CHECK_DIR)/$(1)
	CHECK_LEVEL=$(1) CHECK_DB=$$< CHECK_OUT=$(CHECK_DIR)/$(1) \
	  $$(call check_pnr,$(CHECK_DIR)/$(1)/netlist.log,checks/netlist.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call check_netlist_rule,$(level))))
CHECK_NETLISTS := $(CHECK_DIR)/chest_lane/final.v $(CHECK_DIR)/chest/final.v

# insertion delay
$(CHECK_DIR)/insertion/%.txt: checks/insertion.tcl constraints/chest.func.sdc constraints/chest_lane.func.sdc
	@mkdir -p $(@D)
	CHECK_LEVEL=$* CHECK_DB=$(call check_db,$*) CHECK_TABLE=$@ \
	  $(call check_pnr,$(CHECK_DIR)/insertion/$*.log,checks/insertion.tcl)
$(CHECK_DIR)/insertion/chest.txt: $(call check_db,chest) $(CHECK_DIR)/chest/database.txt \
  $(abspath $(BUILD))/chest_lane/chest_lane_SS.lib
$(CHECK_DIR)/insertion/chest_lane.txt: $(call check_db,chest_lane) $(CHECK_DIR)/chest_lane/database.txt

check-insertion:
	@$(check_make) $(CHECK_DIR)/insertion/chest.txt $(CHECK_DIR)/insertion/chest_lane.txt || \
	  $(call check_missing,insertion_flat:380 insertion_lane_pins:240 insertion_in_lane:120)
	@python3 checks/insertion.py $(CHECK_DIR)/insertion/chest.txt $(CHECK_DIR)/insertion/chest_lane.txt

# flat timing, a session for each mode and corner
CHECK_FLAT := $(foreach mode,func shift,$(foreach corner,SS FF,$(CHECK_DIR)/flat/$(mode)_$(corner).txt))
$(CHECK_DIR)/flat/%.txt: $(CHECK_NETLISTS) checks/flat_timing.tcl constraints/chest.func.sdc constraints/chest.shift.sdc
	@mkdir -p $(@D)
	CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) CHECK_FOLDER=$(CHECK_DIR) \
	  CHECK_RESULT=$@ CHECK_NO_PARASITICS=$(if $(filter 0,$(CHECK_PARASITICS)),1,0) \
	  $(call check_pnr,$(CHECK_DIR)/flat/$*.log,checks/flat_timing.tcl)

check-flat-timing:
	@$(check_make) $(CHECK_FLAT) || $(call check_missing,flat_setup_worst:0 flat_hold_worst:0)
	@python3 checks/flat_timing.py $(CHECK_FLAT)

# cell counts
check-cells:
	@$(check_make) $(CHECK_NETLISTS) || $(call check_missing,slvt_share:28 gated_flop_share:85 spare_flops_ungated:0)
	@python3 checks/cells.py $(CHECK_DIR)/chest/final.v $(CHECK_DIR)/chest_lane/final.v

# scan flush, each level alone
# The top's chains hold the lanes' chains, so its flush passes through every
# lane instance as well.
check_scan_netlists = $(if $(filter chest,$(1)),$(CHECK_NETLISTS),$(CHECK_DIR)/chest_lane/final.v)
define check_scan_rule
$(CHECK_DIR)/scan/$(1)/scan_tb.sv: $(CHECK_DIR)/$(1)/final.v $(call check_chains,$(1)) checks/scan.py checks/netlist.py
	python3 checks/scan.py bench $(1) $(CHECK_DIR)/$(1)/final.v $(call check_chains,$(1)) $$@
$(CHECK_DIR)/scan/$(1)/sim.log: $(CHECK_DIR)/scan/$(1)/scan_tb.sv $(call check_scan_netlists,$(1)) $(CHECK_CELLS) checks/sram_models.sv
	$(check_sim) --top scan_tb -nospecify $(CHECK_CELLS) checks/sram_models.sv $(call check_scan_netlists,$(1)) \
	  $$< > $$@ 2>&1; echo $$$$? > $(CHECK_DIR)/scan/$(1)/sim.status
endef
$(foreach level,$(LEVELS),$(eval $(call check_scan_rule,$(level))))

check-scan:
	@$(check_make) $(foreach level,$(LEVELS),$(CHECK_DIR)/scan/$(level)/sim.log) || \
	  $(call check_missing,scan_chains_chest_lane:2 scan_chains_chest:16 scan_balance_chest_lane:5.0 scan_balance_chest:5.0)
	@status=0; for level in $(LEVELS); do \
	  python3 checks/scan.py judge $(CHECK_DIR)/scan/$$level/sim.log $(CHECK_DIR)/scan/$$level/sim.status \
	    $(call check_chains,$$level) --name scan_chains_$$level || status=1; \
	done; exit $$status

# four-state run of the RTL through both resets
$(CHECK_DIR)/xprop/sim.log: $(CHECK_RTL) $(CHECK_DESIGN) checks/xprop_tb.sv checks/sram_models.sv $(CHECK_DIR)/cells/clock_gates.v
	@mkdir -p $(@D)
	$(check_sim) --top xprop_tb $(CHECK_DIR)/cells/clock_gates.v checks/sram_models.sv $(CHECK_RTL) \
	  checks/xprop_tb.sv $(check_period) > $@ 2>&1; echo $$? > $(CHECK_DIR)/xprop/sim.status

check-xprop:
	@$(check_make) $(CHECK_DIR)/xprop/sim.log || $(call check_missing,xprop_controls:0)
	@python3 checks/xprop.py $(CHECK_DIR)/xprop/sim.log $(CHECK_DIR)/xprop/sim.status

# unit clock gates closed while their units are idle, in every bench run on
# the RTL, with the gate check bound into the bench
CHECK_GATE_FILES := $(CHECK_DIR)/cells/clock_gates.v checks/sram_models.sv $(CHECK_RTL) $(CHECK_TB) $(CHECK_GATE_CHECK)
$(CHECK_DIR)/gates/runs.txt: $(CHECK_GATE_FILES) $(CHECK_CASES) $(CHECK_DESIGN) checks/gates.py
	@mkdir -p $(@D)
	python3 checks/gates.py runs $(CHECK_DESIGN) > $@.new
	while read name plusargs; do \
	  $(check_sim) --top chest_tb $(CHECK_GATE_FILES) $$plusargs $(check_period) > $(@D)/$$name.log 2>&1; \
	  echo $$? > $(@D)/$$name.status; \
	done < $@.new
	mv $@.new $@

check-gates:
	@$(check_make) $(CHECK_DIR)/gates/runs.txt || $(call check_missing,gates_open_when_idle:0)
	@python3 checks/gates.py judge $(CHECK_DIR)/gates/runs.txt

# SRAM clock edges against accesses, in every bench run on the RTL, with the
# SRAM clock check bound into the bench
CHECK_SRAM_CLOCK_CHECK ?= tb/chest_sram_clock_check.sv
CHECK_SRAM_FILES := $(CHECK_DIR)/cells/clock_gates.v checks/sram_models.sv $(CHECK_RTL) $(CHECK_TB) $(CHECK_SRAM_CLOCK_CHECK)
$(CHECK_DIR)/sram_clocks/runs.txt: $(CHECK_SRAM_FILES) $(CHECK_CASES) $(CHECK_DESIGN) checks/sram_clocks.py
	@mkdir -p $(@D)
	python3 checks/sram_clocks.py runs $(CHECK_DESIGN) > $@.new
	while read name plusargs; do \
	  $(check_sim) --top chest_tb $(CHECK_SRAM_FILES) $$plusargs $(check_period) > $(@D)/$$name.log 2>&1; \
	  echo $$? > $(@D)/$$name.status; \
	done < $@.new
	mv $@.new $@

check-sram-clocks:
	@$(check_make) $(CHECK_DIR)/sram_clocks/runs.txt || $(call check_missing,sram_clock_without_access:0 sram_access_without_clock:0)
	@python3 checks/sram_clocks.py judge $(CHECK_DIR)/sram_clocks/runs.txt --macros 20

# directed runs on the RTL: the basis staging register after reg_rst_n alone,
# and the evaluation rate and slot figures at every lane count
CHECK_DIRECTED_TB ?= tb/chest_directed_tb.sv
CHECK_DIRECTED_RUNS := staging_reset:3 $(foreach lanes,3 4 5 6 7 8,rate:$(lanes))

check-directed: $(CHECK_DIR)/cells/clock_gates.v
	@mkdir -p $(CHECK_DIR)/directed
	@status=0; for run in $(CHECK_DIRECTED_RUNS); do \
	  name=$${run%:*}; lanes=$${run#*:}; log=$(CHECK_DIR)/directed/$$name.$$lanes.log; \
	  timeout 900 $(check_sim) --top chest_directed_tb -G LANES=$$lanes $(CHECK_DIR)/cells/clock_gates.v \
	    checks/sram_models.sv $(CHECK_RTL) $(CHECK_DIRECTED_TB) +test=$$name $(check_period) > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -q "^DIRECTED PASS $$name " $$log && ! grep -q "^DIRECTED FAIL" $$log; then \
	    grep "^DIRECTED PASS" $$log; \
	  else \
	    echo "DIRECTED FAIL $$name LANES=$$lanes exit $$code ($$log)"; grep "^DIRECTED FAIL" $$log; status=1; \
	  fi; \
	done; exit $$status

# clock gate levels from each clock port to every clock pin, across both levels
CHECK_TOP_NETLIST ?= $(CHECK_DIR)/chest/final.v
CHECK_LANE_NETLIST ?= $(CHECK_DIR)/chest_lane/final.v

check-gate-levels:
	@$(check_make) $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) || $(call check_missing,clock_gate_levels:2)
	@python3 checks/gate_levels.py $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) --limit 2

# power of full load, partial load and idle
# The window of each run is taken from the testbench on the RTL, which is
# fast. The run on the netlists then records activity from the window's
# start and stops at its end, and the judgement compares both windows.
CHECK_POWER_RUNS := workload partial idle
CHECK_BENCH := $(CHECK_TB) $(CHECK_CASES) $(CHECK_DESIGN)
$(CHECK_DIR)/power/%.rtl.log: $(CHECK_RTL) $(CHECK_BENCH) checks/sram_models.sv $(CHECK_DIR)/cells/clock_gates.v
	@mkdir -p $(@D)
	$(check_sim) --top chest_tb $(CHECK_DIR)/cells/clock_gates.v checks/sram_models.sv $(CHECK_RTL) \
	  $(CHECK_TB) +test=$* $(check_period) > $@ 2>&1 || true
$(CHECK_DIR)/power/%.window: $(CHECK_DIR)/power/%.rtl.log checks/power.py
	python3 checks/power.py window $< $@
$(CHECK_DIR)/power/%.saif: $(CHECK_DIR)/power/%.window $(CHECK_NETLISTS) $(CHECK_CELLS) checks/sram_models.sv \
    checks/power_window.sv $(CHECK_BENCH)
	$(check_sim) --top chest_tb --top power_window -nospecify $(CHECK_CELLS) checks/sram_models.sv $(CHECK_NETLISTS) \
	  $(CHECK_TB) checks/power_window.sv +test=$* $(check_period) +power_to_ns=$$(cut -d' ' -f2 $<) \
	  --activity $@ --activity-scope chest_tb.dut --activity-from $$(cut -d' ' -f3 $<) \
	  > $(CHECK_DIR)/power/$*.log 2>&1 || (tail -20 $(CHECK_DIR)/power/$*.log; rm -f $@; false)
$(CHECK_DIR)/power/%.txt: $(CHECK_DIR)/power/%.saif $(CHECK_NETLISTS) checks/power.tcl constraints/chest.func.sdc
	CHECK_FOLDER=$(CHECK_DIR) CHECK_ACTIVITY=$< CHECK_RESULT=$@ \
	  CHECK_NO_PARASITICS=$(if $(filter 0,$(CHECK_PARASITICS)),1,0) \
	  $(call check_pnr,$(CHECK_DIR)/power/$*.pnr.log,checks/power.tcl)

check-power:
	@$(check_make) $(foreach run,$(CHECK_POWER_RUNS),$(CHECK_DIR)/power/$(run).txt) || \
	  $(call check_missing,power_full_cells_mw:31.7 power_idle_ratio:0.15 power_partial_ratio:0.4)
	@python3 checks/power.py judge $(CHECK_DIR)/power --period-ns $(CHECK_SIM_PERIOD) --clock-ns $(CHECK_CLOCK_PERIOD)

# power by unit and by register group, for one run
# The folder holds the check folder's layout, so that a release's netlists,
# parasitics and activity can be reported from links to them.
POWER_UNITS_DIR ?= $(CHECK_DIR)
RUN ?= workload
# spares that a metal-only change took, booked to the units that it names
CHECK_SPARES_USED ?=
$(POWER_UNITS_DIR)/power_units/%.txt: $(POWER_UNITS_DIR)/power/%.saif $(POWER_UNITS_DIR)/chest/final.v \
    $(POWER_UNITS_DIR)/chest_lane/final.v checks/power_units.tcl constraints/chest.func.sdc
	@mkdir -p $(@D)
	CHECK_FOLDER=$(POWER_UNITS_DIR) CHECK_ACTIVITY=$< CHECK_RESULT=$@ \
	  CHECK_NO_PARASITICS=$(if $(filter 0,$(CHECK_PARASITICS)),1,0) \
	  $(call check_pnr,$(POWER_UNITS_DIR)/power_units/$*.log,checks/power_units.tcl)

power-units:
	@$(check_make) $(POWER_UNITS_DIR)/power/$(RUN).txt \
	  $(POWER_UNITS_DIR)/power_units/$(RUN).txt
	@python3 checks/power_units.py $(POWER_UNITS_DIR) $(RUN) --period-ns $(CHECK_SIM_PERIOD) $(if $(CHECK_SPARES_USED),--used $(CHECK_SPARES_USED))

.PHONY: check-insertion check-flat-timing check-cells check-scan check-xprop check-gates check-sram-clocks \
  check-gate-levels check-power power-units check-directed
.PRECIOUS: $(CHECK_DIR)/power/%.rtl.log $(CHECK_DIR)/power/%.window $(CHECK_DIR)/power/%.saif

# power estimate of a top database before routing, with the workload's
# activity from the power check: make power-estimate ESTIMATE_STAGE=7_cts.
# It builds nothing: the database, the lane's view and the activity must be
# there already.
ESTIMATE_STAGE ?= 7_cts
ESTIMATE_DB ?= $(BUILD)/chest/$(ESTIMATE_STAGE).odb
ESTIMATE_RESULT ?= $(CHECK_DIR)/power_estimate/$(notdir $(basename $(ESTIMATE_DB))).txt
power-estimate:
	@for file in $(ESTIMATE_DB) $(CHECK_DIR)/power/workload.saif $(BUILD)/chest_lane/chest_lane_TT.lib; do \
	  test -f $$file || { echo "power-estimate: $$file is missing"; exit 1; }; done
	@mkdir -p $(dir $(ESTIMATE_RESULT))
	ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_ACTIVITY=$(CHECK_DIR)/power/workload.saif ESTIMATE_RESULT=$(ESTIMATE_RESULT) \
	  ESTIMATE_LANE_LIB=$(BUILD)/chest_lane/chest_lane_TT.lib \
	  $(call check_pnr,$(basename $(ESTIMATE_RESULT)).log,checks/power_estimate.tcl)
	@cat $(ESTIMATE_RESULT)
.PHONY: power-estimate
