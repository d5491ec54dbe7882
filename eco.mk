ifndef CHECK_DIR
$(error eco.mk reads CHECK_DIR and check_sim, so it must be included after tools/checks.mk)
endif

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
# A change made by patches keeps them in eco/ (release 2.2 did so, at its
# commit); the main line holds none, and the patched tree then fails to build.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BENCH_MODELS = $(CHECK_DIR)/cells/clock_gates.v checks/sram_models.sv

# patched copy of the sources
$(ECO)/src.sum: $(ECO_PATCHES) scripts/eco_tree.py design.json $(TOP_RTL) $(wildcard tb/*.sv) \
  $(wildcard model/*.py) $(wildcard tests/cases/*/*) tests/cases/README.rst FORCE
	$(stamp)
$(ECO_SRC)/design.json: $(ECO)/src.sum
	python3 scripts/eco_tree.py $(ECO_SRC) $(ECO_PATCHES)

# one run of the patched bench: $(1) RTL files, $(2) plusargs, $(3) log
# The first clock's period goes last, as sign-off adds it.
eco_bench_run = $(check_sim) --top chest_tb $(ECO_BENCH_MODELS) $(1) $(ECO_SRC)/tb/chest_tb.sv $(2) \
  +period_ns=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  $(ECO_SRC)/design.json) < /dev/null > $(3) 2>&1

# every run of the patched design file on the patched RTL, each within the bench's time
eco-bench: $(ECO_SRC)/design.json $(CHECK_DIR)/cells/clock_gates.v
	cd $(ECO_SRC) && python3 -B -m unittest discover -s model && python3 -B model/check_cases.py
	@rm -rf $(ECO)/bench; mkdir -p $(ECO)/bench
	@python3 checks/gates.py runs $(ECO_SRC)/design.json > $(ECO)/bench/runs.txt
	@rtl="$$(python3 scripts/design_files.py $(ECO_SRC)/design.json)"; \
	budget=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["seconds"])' $(ECO_SRC)/design.json); \
	failed=0; total=0; \
	while read name plusargs; do \
	  log=$(ECO)/bench/$$name.log; \
	  start=$$(date +%s%N); \
	  $(call eco_bench_run,$$rtl,$$plusargs,$$log); status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  result=pass; \
	  if [ $$status -ne 0 ] || [ "$$(grep '^BENCH ' $$log | tail -1)" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	    result=FAIL; failed=1; grep -m 1 '^BENCH FAIL' $$log; \
	  elif [ $$ms -gt $$((budget * 1000)) ]; then \
	    result="FAIL (over $$budget s)"; failed=1; \
	  fi; \
	  echo "$$name $$ms $$result" | awk '{ printf "%-36s %7.2f s  %s\n", $$1, $$2 / 1000, substr($$0, index($$0, $$3)) }'; \
	done < $(ECO)/bench/runs.txt; \
	echo "eco-bench: $$(wc -l < $(ECO)/bench/runs.txt) runs in $$((total / 1000)) s"; \
	exit $$failed

.PHONY: eco-bench
