# Hand-off views

.PHONY: handoff handoff-level handoff-check handoff-check-fails handoff-flat handoff-compare

REVISION        ?= a
HANDOFF_OUT      = $(BUILD)/handoff/$(REVISION)
HANDOFF_CORNERS  = ss tt ff
HANDOFF_MODES    = func shift

# Final databases of the revision
# Revision A is the flow's own build. A later revision comes from an ECO on copies of the final databases, so
# its folders are named here and can be set on the command line.
ifeq ($(REVISION),a)
PART_FINAL ?= $(BUILD)/wse_part
TOP_FINAL  ?= $(BUILD)/wse_top
else
PART_FINAL ?= $(BUILD)/wse_part_rev$(REVISION)
TOP_FINAL  ?= $(BUILD)/wse_top_rev$(REVISION)
endif

# Both levels
# The top's views and constraints are written against the partition views of the same revision.
handoff:
	@mkdir -p $(HANDOFF_OUT)/logs
	$(MAKE) LEVEL=wse_part FINAL=$(PART_FINAL) handoff-level
	$(MAKE) LEVEL=wse_top FINAL=$(TOP_FINAL) PARTITION_VIEWS=$(PART_FINAL)/views handoff-level
	@echo "hand-off of revision $(REVISION) written to $(HANDOFF_OUT)"

# One level
# The flow's own build is brought up to date first. A folder from an ECO must already hold its final database,
# parasitics and GDS, and its final views are written here by the flow's own rule, with the stages before the
# final database marked as done. The kit's extraction rules hold a single RC corner, so the parasitics of the
# three corners are the same extraction.
FINAL ?= $(OUT)
HANDOFF_DIR = $(HANDOFF_OUT)/$(DESIGN)
HANDOFF_INPUTS = $(FINAL)/6_final.odb $(FINAL)/6_final.gds $(FINAL)/6_final.spef $(FINAL)/views/$(DESIGN).lef \
                 $(FINAL)/views/$(DESIGN).v $(foreach corner,$(HANDOFF_CORNERS),$(FINAL)/views/$(DESIGN)_$(corner).lib)

handoff-level:
ifeq ($(abspath $(FINAL)),$(abspath $(OUT)))
	$(MAKE) gds final-views
else
	@mkdir -p $(FINAL)/views $(FINAL)/logs
	$(MAKE) OUT=$(FINAL) -o $(FINAL)/6_final.odb -o $(FINAL)/views/$(DESIGN)_ss.lib final-views
endif
	@missing=""; for file in $(HANDOFF_INPUTS); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "FAIL handoff $(DESIGN): missing$$missing"; exit 1; fi
	@echo "hand-off of $(DESIGN) from $(FINAL)"
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(FINAL)/views/$(DESIGN).lef $(FINAL)/views/$(DESIGN).v $(HANDOFF_DIR)/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(FINAL)/views/$(DESIGN)_$(corner).lib) $(HANDOFF_DIR)/
	for corner in $(HANDOFF_CORNERS); do cp $(FINAL)/6_final.spef $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef; done
	for mode in $(HANDOFF_MODES); do \
	  echo "constraints of $(DESIGN) in $$mode mode"; \
	  FINAL_DIR=$(FINAL) SDC_FILE=constraints/$(DESIGN)_$$mode.sdc HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN)_$$mode.sdc \
	    $(RUN_LAYOUT) -log $(HANDOFF_OUT)/logs/$(DESIGN)_sdc_$$mode.log flow/handoff_sdc.tcl > /dev/null || exit 1; \
	done
	python3 flow/lef_pins.py $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_DIR)/$(DESIGN)_pins.txt
	cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS
	@ls -l $(HANDOFF_DIR)

# Read-back
# Every level, corner and mode is read in a session of its own. The top reads the partition's hand-off views.
READ_CELL_LEFS         = $(TECH_LEF) $(CELL_LEFS)
READ_CELL_LIBS_SS      = $(call corner_libs,SS)
READ_CELL_LIBS_TT      = $(call corner_libs,TT)
READ_CELL_LIBS_FF      = $(call corner_libs,FF)
READ_MEMORIES_WSE_PART = fakeram_256x128
READ_MEMORIES_WSE_TOP  = fakeram7_256x256 fakeram7_64x256
READ_SESSIONS         ?= 1

handoff-check:
	python3 checks/handoff_check.py --handoff $(HANDOFF_OUT) --sessions $(READ_SESSIONS) | tee $(HANDOFF_OUT)/readback.txt

# Damaged views must fail the read-back
# The copy's out_credit port is renamed in the netlist, so the constraints and parasitics name a port that the
# netlist lacks, and the abstract and timing view no longer match it. Its FF timing view is the SS one, as a
# session with both corners loaded would write it.
HANDOFF_BAD = $(HANDOFF_OUT)/damaged
handoff-check-fails:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/wse_part
	cp $(addprefix $(HANDOFF_OUT)/wse_part/wse_part,.lef _ss.lib _tt.lib _ss.spef _func.sdc) $(HANDOFF_BAD)/wse_part/
	cp $(HANDOFF_OUT)/wse_part/wse_part_ss.lib $(HANDOFF_BAD)/wse_part/wse_part_ff.lib
	sed -E 's/\bout_credit\b/out_credit_renamed/g' $(HANDOFF_OUT)/wse_part/wse_part.v > $(HANDOFF_BAD)/wse_part/wse_part.v
	if python3 checks/handoff_check.py --handoff $(HANDOFF_BAD) --levels wse_part --corners ss --modes func --no-gds \
	    > $(HANDOFF_BAD)/check.log; then \
	  cat $(HANDOFF_BAD)/check.log; echo "the read-back passed damaged views"; exit 1; fi
	cat $(HANDOFF_BAD)/check.log
	grep '^FAIL handoff' $(HANDOFF_BAD)/check.log
	grep -E "names in the SDC match nothing, such as: .*port 'out_credit' not found" $(HANDOFF_BAD)/check.log
	grep -E "the ff view's clock-tree path .* is not shorter than the tt view's" $(HANDOFF_BAD)/check.log
	@echo "the read-back failed the renamed port and the slow FF view, as it must"

# Flat timing of the revision
# Setup is timed at FF as well, for the comparison with the partition's timing views. FLAT_CORNERS=ff repeats
# one corner alone.
FLAT_CORNERS ?= ss ff
handoff-flat:
	python3 checks/flat_timing.py --threads $(THREADS) --ff-setup --corners "$(FLAT_CORNERS)" \
	  --top-netlist $(TOP_FINAL)/6_final.v --top-spef $(TOP_FINAL)/6_final.spef \
	  --part-netlist $(PART_FINAL)/6_final.v --part-spef $(PART_FINAL)/6_final.spef --out $(HANDOFF_OUT)/flat

# Top timing through the partition views against flat timing
handoff-compare:
	python3 checks/handoff_compare.py --flat $(HANDOFF_OUT)/flat --readback $(HANDOFF_OUT)/readback \
	  | tee $(HANDOFF_OUT)/comparison.txt
