# metal-only trial on the final top
# A copy of the final top database takes one net through spare cells and
# one spare flop onto another leaf, by wires and vias only, in a folder of
# its own. Its level folder links the lane, where the layout scripts look
# for the lane's views.
TRIAL := $(BUILD)/trial
TRIAL_START ?= $(BUILD)/chest/$(FINAL_STAGE).odb

# The start is read and hashed, never made, so that the trial cannot
# rebuild the main line. Build the final top first.
$(TRIAL)/chest/spare_trial.sum: flow/spare_trial.tcl $(FLOW_COMMON) flow/chest.tcl constraints/chest.func.sdc \
  constraints/chest.shift.sdc FORCE
	@for file in $(TRIAL_START) $(TRIAL_START:.odb=.spef) $(LANE_VIEWS); do \
	  test -f $$file || { echo "spare-trial: $$file is not built"; exit 1; }; done
	@mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) $(TRIAL_START) $(TRIAL_START:.odb=.spef) $(LANE_VIEWS) > $@.new; \
	  cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TRIAL)/chest_lane:
	@mkdir -p $(TRIAL)
	ln -sfn ../chest_lane $@

# Both steps run in a make of their own with BUILD set to the trial's
# folder, so that the layout session and the GDS merge are the main line's.
$(TRIAL)/chest/spare_trial.odb: $(TRIAL)/chest/spare_trial.sum | $(TRIAL)/chest_lane
	$(MAKE) --no-print-directory trial-layout BUILD=$(TRIAL) TRIAL_START=$(abspath $(TRIAL_START))
$(TRIAL)/chest/chest.gds: $(TRIAL)/chest/spare_trial.odb flow/gds_merge.py
	$(MAKE) --no-print-directory trial-gds BUILD=$(TRIAL) FINAL_STAGE=spare_trial

trial-layout:
	$(call pnr_recipe,chest,flow/spare_trial.tcl)
trial-gds:
	$(call gds_merge,chest,$(SRAM_LEFS) $(BUILD)/chest_lane/chest_lane.lef,$(BUILD)/chest_lane/chest_lane.gds,'fakeram*')

spare-trial: $(TRIAL)/chest/chest.gds
.PHONY: spare-trial trial-layout trial-gds
