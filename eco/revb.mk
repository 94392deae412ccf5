# Revision B sources

# Revision B is revision A's RTL with the patches of its metal-only changes, so rtl/ keeps revision A.
REVB_DIR     = $(BUILD)/revb
REVB_PATCHES = eco/wse_part_revb.patch eco/wse_top_revb.patch

.PHONY: revb

$(REVB_DIR)/.patched: $(wildcard rtl/*.v) $(REVB_PATCHES)
	@echo "revision B sources in $(REVB_DIR)"
	rm -rf $(REVB_DIR)/rtl
	mkdir -p $(REVB_DIR)
	cp -r rtl $(REVB_DIR)/rtl
	for patch_file in $(REVB_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(REVB_DIR) < $$patch_file || exit 1; \
	done
	touch $@

revb: $(REVB_DIR)/.patched

# Gate counts of the changed modules in both revisions
# Each module is synthesized alone with the level's settings, so the difference is the change's own logic.
REVB_GATES        = $(REVB_DIR)/gates
REVB_GATE_MODULES = wse_encode:wse_part:wse_encode,wse_encode_exp,wse_encode_shift \
                    wse_ctrl:wse_top:wse_ctrl,wse_ctrl_status,wse_sync

.PHONY: revb-gates

revb-gates: $(REVB_DIR)/.patched
	for entry in $(REVB_GATE_MODULES); do \
	  IFS=: read module level files <<< "$$entry"; \
	  for revision in a b; do \
	    root=$$([ $$revision = a ] && echo rtl || echo $(REVB_DIR)/rtl); \
	    $(MAKE) --no-print-directory LEVEL=$$level THREADS=2 TOP_MODULE=$$module BLACKBOXES= \
	      OUT=$(REVB_GATES)/$${module}_$$revision FUNC_SDC=eco/revb_gates.sdc \
	      RTL_FILES="$$(echo $$files | tr , '\n' | sed "s|.*|$$root/&.v|" | tr '\n' ' ')" synth || exit 1; \
	  done; \
	  python3 eco/gate_diff.py $(REVB_GATES)/$${module}_a/synth_cells.txt $(REVB_GATES)/$${module}_b/synth_cells.txt \
	    | tee $(REVB_GATES)/$${module}_diff.txt; \
	done

# Revision A's synthesized netlist with the spare cells of revision B, proved against revision B's RTL
# The partition's proof runs on its synthesized netlist, and the top's on its own with the partitions as boxes.
REVB_ECO = $(REVB_DIR)/eco
REVB_CLOCKS_wse_part = clk
REVB_CLOCKS_wse_top  = clk pclk

.PHONY: revb-eco-level

revb-eco-%: $(REVB_DIR)/.patched
	$(MAKE) --no-print-directory LEVEL=$* THREADS=2 synth
	$(MAKE) --no-print-directory LEVEL=$* THREADS=2 RTL_FILES="$(call rtl_list,$*_revb)" revb-eco-level

revb-eco-level:
	@mkdir -p $(REVB_ECO)
	python3 eco/revb_netlist.py $(LEVEL) $(OUT)/1_synth.v $(REVB_ECO)/$(LEVEL).v
	SYNTH_DIR=$(OUT) EQUIVALENCE_CLOCKS="$(REVB_CLOCKS_$(LEVEL))" \
	  $(RUN_EQUIVALENCE) $(REVB_ECO)/$(LEVEL).v $(REVB_ECO)/$(LEVEL)_equivalence
