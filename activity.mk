# activity for synthesis
# One run of the bench on the RTL dumps the top's ports and another the
# first lane's, each over the power window that the power check takes.
ACTIVITY_FILES := $(CHECK_DIR)/cells/clock_gates.v checks/sram_models.sv $(TOP_RTL) $(CHECK_TB) checks/port_dump.sv
activity_dump = $(check_sim) --top chest_tb --top port_dump $(ACTIVITY_FILES) +test=workload \
  +dump_from_ns=$$(cut -d' ' -f1 $(CHECK_DIR)/power/workload.window) \
  +dump_to_ns=$$(cut -d' ' -f2 $(CHECK_DIR)/power/workload.window) +dump_file=$(1) $(2) \
  > $(1:.vcd=.log) 2>&1 || (tail -20 $(1:.vcd=.log); false)

$(ACTIVITY_DIR)/chest.vcd $(ACTIVITY_DIR)/chest_lane.vcd &: $(CHECK_DIR)/power/workload.window $(ACTIVITY_FILES) $(CHECK_CASES)
	@mkdir -p $(ACTIVITY_DIR)
	$(call activity_dump,$(ACTIVITY_DIR)/chest.vcd,)
	$(call activity_dump,$(ACTIVITY_DIR)/chest_lane.vcd,+dump_lane)
	@grep -h "^DUMP ports" $(ACTIVITY_DIR)/chest.log $(ACTIVITY_DIR)/chest_lane.log

activity: $(ACTIVITY_DIR)/chest.vcd $(ACTIVITY_DIR)/chest_lane.vcd
.PHONY: activity
