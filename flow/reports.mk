# Reports on finished layouts

.PHONY: track-budget

# Track budget of the top's column
$(OUT)/reports/track_budget.txt: $(OUT)/6_final.odb flow/track_budget.tcl
	@mkdir -p $(LOGS)
	@echo "track budget of $(LEVEL)"
	$(RUN_LAYOUT) -log $(LOGS)/track_budget.log flow/track_budget.tcl > /dev/null
	@cat $@

track-budget: $(OUT)/reports/track_budget.txt
