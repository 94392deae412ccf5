# Reports on finished layouts

.PHONY: track-budget

# Track budget of the top's column
$(OUT)/reports/track_budget.txt: $(OUT)/6_final.odb flow/track_budget.tcl
	@mkdir -p $(LOGS)
	@echo "track budget of $(LEVEL)"
	$(RUN_LAYOUT) -log $(LOGS)/track_budget.log flow/track_budget.tcl > /dev/null
	@cat $@

track-budget: $(OUT)/reports/track_budget.txt

# Memory path slack
# Each corner is timed in a session of its own, as sign-off does. Set MEMORY_STAGE to time an earlier
# database, on estimated wires. The database is read as it stands, so that a changed source does not start the
# flow again from here.
.PHONY: memory-slack
MEMORY_STAGE   ?= 6_final
MEMORY_CORNERS  = ss ff

memory-slack:
	@test -s $(OUT)/$(MEMORY_STAGE).odb || { echo "FAIL memory slack: no $(OUT)/$(MEMORY_STAGE).odb"; exit 1; }
	@mkdir -p $(LOGS)
	@for corner in $(MEMORY_CORNERS); do \
	  MEMORY_CORNER=$$corner MEMORY_STAGE=$(MEMORY_STAGE) \
	    LIB_FILES="$(call corner_libs,$$(echo $$corner | tr a-z A-Z)) $(call corner_macro_libs,$$corner)" \
	    $(RUN_LAYOUT) -log $(LOGS)/memory_slack_$$corner.log checks/memory_slack.tcl > /dev/null \
	    || { grep -h 'FAIL memory slack' $(LOGS)/memory_slack_$$corner.log; \
	         echo "FAIL memory slack: $(LEVEL) at $$corner, see $(LOGS)/memory_slack_$$corner.log"; exit 1; }; \
	  grep -h '^memory_' $(OUT)/reports/memory_slack_$$corner.txt | sed "s/^/$(LEVEL) $$corner /"; \
	done
