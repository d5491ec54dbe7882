ifndef CHECK_DIR
$(error faults.mk reads CHECK_DIR and check_sim, so it must be included after tools/checks.mk)
endif

# bench faults
# The bench must fail on a deliberate fault of the RTL, each at the slot
# that shows it. Each fault is a patch of tests/faults/ applied to a copy of
# rtl/, and runs the tests that hold such a slot. The bench runs at the
# first clock's period of the design file, as sign-off's does.
BENCH_FAULTS := $(BUILD)/bench_faults
BENCH_FAULT_MODELS = $(CHECK_DIR)/cells/clock_gates.v checks/sram_models.sv
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# scid_ignored: n_scid is accepted but bit 0 of c_init stays 0, so an
# n_scid = 1 slot's pilots are wrong (tests small and overlap hold such slots)
BENCH_FAULT_TESTS_scid_ignored := small overlap
BENCH_FAULT_EXPECT_scid_ignored := ^BENCH FAIL slot [0-9]+ \(n_scid 1\) beat [0-9]+ of [0-9]+ .*: expected .* seen 
BENCH_FAULT_NAMES := scid_ignored

# one fault: $(1) its name
bench_fault = mkdir -p $(BENCH_FAULTS)/$(1); cp -r rtl $(BENCH_FAULTS)/$(1)/rtl; \
	  patch -p1 -s --forward --no-backup-if-mismatch -d $(BENCH_FAULTS)/$(1) -i $(abspath tests/faults/$(1).patch) || exit 1; \
	  for test in $(BENCH_FAULT_TESTS_$(1)); do \
	    log=$(BENCH_FAULTS)/$(1)/$$test.log; \
	    $(check_sim) --top chest_tb $(BENCH_FAULT_MODELS) $(subst rtl/,$(BENCH_FAULTS)/$(1)/rtl/,$(TOP_RTL)) \
	      tb/chest_tb.sv +test=$$test +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; status=$$?; \
	    first="$$(grep -m 1 '^BENCH FAIL' $$log)"; \
	    if [ $$status -ne 0 ] && echo "$$first" | grep -Eq '$(BENCH_FAULT_EXPECT_$(1))'; then result=caught; \
	    else result=MISSED; failed=1; fi; \
	    echo "$(1) $$test: $$result: $${first:-no failure}"; \
	  done;

bench-faults: $(CHECK_DIR)/cells/clock_gates.v $(foreach name,$(BENCH_FAULT_NAMES),tests/faults/$(name).patch)
	@rm -rf $(BENCH_FAULTS); failed=0; \
	$(foreach name,$(BENCH_FAULT_NAMES),$(call bench_fault,$(name))) \
	exit $$failed
.PHONY: bench-faults

# The power check must fail on windows of unequal cycle counts: a copy of
# the check's folder has its idle window one simulated cycle longer.
check-power-windows-fault:
	@for run in workload partial idle; do for kind in window log txt rpt; do \
	  test -f $(CHECK_DIR)/power/$$run.$$kind || { echo "power fault: no $(CHECK_DIR)/power/$$run.$$kind, run make check-power"; exit 1; }; \
	done; done
	@rm -rf $(BUILD)/power_fault; mkdir -p $(BUILD)/power_fault; cp $(CHECK_DIR)/power/*.window $(CHECK_DIR)/power/*.log \
	  $(CHECK_DIR)/power/*.txt $(CHECK_DIR)/power/*.rpt $(BUILD)/power_fault/
	@read start end first < $(BUILD)/power_fault/idle.window; \
	  end=$$(python3 -c "print('%.3f' % ($$end + $(CHECK_SIM_PERIOD)))"); \
	  echo "$$start $$end $$first" > $(BUILD)/power_fault/idle.window; \
	  sed -i "s/^POWER window closed at .*/POWER window closed at $$end/" $(BUILD)/power_fault/idle.log
	@python3 checks/power.py judge $(BUILD)/power_fault --period-ns $(CHECK_SIM_PERIOD) --clock-ns $(CHECK_CLOCK_PERIOD) \
	  > $(BUILD)/power_fault/judge.txt 2>&1; status=$$?; cat $(BUILD)/power_fault/judge.txt; \
	  if [ $$status -ne 0 ] && grep -q "windows differ in cycles" $(BUILD)/power_fault/judge.txt; then \
	    echo "power fault: caught, the windows differ by one cycle"; \
	  else echo "power fault: MISSED"; exit 1; fi
.PHONY: check-power-windows-fault
