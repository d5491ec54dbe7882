# endpoint table: a routed layout timed at the current constraints
# The routed 2.1 lane and top, as the 2.2 release commit rebuilds them
# (make release-build-2.2), are signed with the current limits and SDC, with
# sign-off's extraction and no new layout, and their failing endpoints are
# grouped by unit, by start and end register, by logic depth against wire
# delay and by clock arrival (scripts/endpoint_table.py). ENDPOINT_REF names
# another build folder that holds chest/ and chest_lane/ at 10_eco.
ENDPOINT_REF ?= $(BUILD)/release-2.2/tree/build
ENDPOINTS := $(BUILD)/endpoints
ENDPOINT_GROUPS ?= timing,clocks

# a copy of each level's configuration that names the reference layout
$(ENDPOINTS)/%.toml: signoff/%.toml FORCE
	@mkdir -p $(@D)
	@test -f $(ENDPOINT_REF)/$*/10_eco.def || { echo "endpoints: no $(ENDPOINT_REF)/$*/10_eco.def"; exit 1; }
	sed 's|"build/chest|"$(ENDPOINT_REF)/chest|g' $< > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

ENDPOINT_LEVELS := chest_lane chest
$(addprefix endpoint-signoff-,$(ENDPOINT_LEVELS)): endpoint-signoff-%: $(ENDPOINTS)/%.toml
	signoff run $< --only $(ENDPOINT_GROUPS) --out $(ENDPOINTS)/signoff-$* > $(ENDPOINTS)/signoff-$*.log 2>&1; \
	  tail -3 $(ENDPOINTS)/signoff-$*.log

.PHONY: $(addprefix endpoint-signoff-,$(ENDPOINT_LEVELS))

# the worst path to every endpoint below ENDPOINT_SLACK (ps), at SS, timed on
# the sign-off run's layout and extraction with the project's SDC, then grouped
ENDPOINT_SLACK ?= 0
ENDPOINT_SDC_chest := constraints/chest.func.sdc
ENDPOINT_SDC_chest_lane := constraints/chest_lane.func.sdc
$(addprefix endpoint-table-,$(ENDPOINT_LEVELS)): endpoint-table-%: scripts/endpoint_table.tcl scripts/endpoint_table.py
	@test -f $(ENDPOINTS)/signoff-$*/parasitics/SS.spef || { echo "endpoints: run make endpoint-signoff-$* first"; exit 1; }
	EP_RUN=$(ENDPOINTS)/signoff-$* EP_CORNER=SS EP_SDC=$(ENDPOINT_SDC_$*) EP_SLACK=$(ENDPOINT_SLACK) \
	  EP_OUT=$(ENDPOINTS)/$*_SS.json openroad -no_splash -exit scripts/endpoint_table.tcl > $(ENDPOINTS)/$*_SS.log 2>&1 || \
	  { tail -5 $(ENDPOINTS)/$*_SS.log; exit 1; }
	python3 scripts/endpoint_table.py $*=$(ENDPOINTS)/$*_SS.json | tee $(ENDPOINTS)/$*_SS.txt
.PHONY: $(addprefix endpoint-table-,$(ENDPOINT_LEVELS))
