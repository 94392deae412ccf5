# Exuma-WSE build

LEVEL   ?= wse_part
THREADS  = 4
.DEFAULT_GOAL := all
BUILD    = build
OUT      = $(BUILD)/$(LEVEL)
LOGS     = $(OUT)/logs

include tools/tools.mk
include model/model.mk
include flow/$(LEVEL).mk
ifneq ($(CASE),)
include $(CASE)
endif

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

# Kit
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
CELL_VTS     = RVT LVT
CELL_GROUPS  = AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
corner_libs  = $(foreach vt,$(CELL_VTS),$(foreach group,$(CELL_GROUPS),\
                 $(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group))))
CELL_LIBS    = $(call corner_libs,SS)
TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    = $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LEF_FILES    = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
LIB_FILES    = $(CELL_LIBS) $(MACRO_LIBS)

# Cells left out: no scan twin (DFFHQx4), too small to route well (x1p, xp), scan and clock-gate cells
# that only the flow or the RTL places.
DONT_USE = DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*

# RTL
# The partition's sources stand in the top's file list, so a level without a list of its own takes that one.
rtl_list = $(if $(wildcard designs/$(1).json),$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))
RTL_FILES = $(or $(call rtl_list,$(LEVEL)),$(call rtl_list,wse_top),$(wildcard rtl/*.v rtl/*.sv))

# Settings reach the scripts through the environment
SDC_FILE = $(FUNC_SDC)
RESULTS_DIR = $(OUT)
.EXPORT_ALL_VARIABLES:

# Content sums
# A stage runs again only when the sum of its inputs changes, so a file that is touched but not changed
# rebuilds nothing.
define content_sum
@mkdir -p $(dir $@)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Reference model
.PHONY: model
model: model-check

.PHONY: all ci ci-flow tool-versions level synth floorplan place views picture equivalence check-floorplan \
        check-floorplan-fails clean-level signoff signoff-layouts signoff-stream-a signoff-stream-b FORCE
FORCE:

all:
	$(MAKE) LEVEL=wse_part level views
	$(MAKE) LEVEL=wse_top level

# Continuous integration
# The function checks of both levels and the partition's flow run side by side. The partition runs
# through placement and is proved against its RTL; the top is judged on its netlist.
CI_FUNCTION = lock,design,bench,coverage,mutants

# The top's configuration names the partition's synthesized netlist as its model, so that comes first.
# Revision B's sources are patched into the build folder before its checks, and the partition's revision B
# is synthesized, since the top's revision B names it as the partition's model. Only these are made here,
# because make revb goes on to revision B's layout.
CI_REVB = lock,design,bench

ci:
	$(MAKE) model-check cases-check
	$(MAKE) LEVEL=wse_part synth
	$(MAKE) revb-sources
	$(MAKE) LEVEL=wse_part revb-synth
	$(MAKE) -j 3 --output-sync=target ci-function-wse_part ci-function-wse_top ci-flow \
	  ci-revb-wse_part ci-revb-wse_top

ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff-ci/$*

ci-revb-%:
	signoff run signoff/$*_revb.toml --only $(CI_REVB) --out $(BUILD)/signoff-ci/$*_revb

ci-flow:
	$(MAKE) LEVEL=wse_part place views
	$(MAKE) LEVEL=wse_part equivalence
	$(MAKE) LEVEL=wse_part check-floorplan
	$(MAKE) check-floorplan-fails
	signoff run signoff/wse_part.toml --early $(BUILD)/wse_part/3_place.def
	$(MAKE) LEVEL=wse_top synth
	signoff run signoff/wse_top.toml --early $(BUILD)/wse_top/1_synth.v

level: place picture

# Synthesis
SYNTH_SETTINGS = $(TOP_MODULE) $(DONT_USE) $(BLACKBOXES) $(CELL_VTS)
$(OUT)/.synth.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(FUNC_SDC) $(CELL_LIBS) $(MACRO_LIBS) $(SYNTH_EXTRA_INPUTS) \
	  tools/synth.tcl tools/tools.mk flow/$(LEVEL).mk,$(SYNTH_SETTINGS))

$(OUT)/1_synth.v: $(OUT)/.synth.sum
	@mkdir -p $(LOGS)
	@echo "synthesis of $(LEVEL)"
	SYNTH_DIR=$(OUT) $(RUN_SYNTHESIS) > $(LOGS)/1_synth.log 2>&1
	@tail -n 4 $(OUT)/synth_results.txt

synth: $(OUT)/1_synth.v

# Floorplan, power grid and scan flops
FLOORPLAN_SCRIPTS = flow/open.tcl flow/read_constraints.tcl flow/floorplan.tcl flow/tracks.tcl \
                    flow/$(LEVEL)_floorplan.tcl $(PDN_SCRIPT) flow/scan_swap.tcl
$(OUT)/.floorplan.sum: $(OUT)/1_synth.v FORCE
	$(call content_sum,$(OUT)/1_synth.v $(FLOORPLAN_SCRIPTS) $(FLOORPLAN_EXTRA_INPUTS) flow/$(LEVEL).mk $(CASE),)

$(OUT)/2_floorplan.odb: $(OUT)/.floorplan.sum
	@mkdir -p $(LOGS)
	@echo "floorplan of $(LEVEL)"
	$(RUN_LAYOUT) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl > /dev/null

floorplan: $(OUT)/2_floorplan.odb

# Placement, spares, scan chains and repair
PLACE_SCRIPTS = flow/open.tcl flow/read_constraints.tcl flow/domains.tcl flow/place.tcl flow/spares.tcl \
                flow/scan_stitch.tcl flow/report.tcl
$(OUT)/.place.sum: $(OUT)/2_floorplan.odb FORCE
	$(call content_sum,$(OUT)/2_floorplan.odb $(PLACE_SCRIPTS) $(FUNC_SDC) flow/$(LEVEL).mk $(CASE),$(DONT_USE))

$(OUT)/3_place.odb: $(OUT)/.place.sum
	@echo "placement of $(LEVEL)"
	$(RUN_LAYOUT) -log $(LOGS)/3_place.log flow/place.tcl > /dev/null
	@cat $(OUT)/reports/3_place_summary.txt

place: $(OUT)/3_place.odb

# Partition views: abstract, netlist and one timing view a corner
# Each corner is written in a session of its own, from the constraints without the driving cell, so that the
# clock port's driver is not counted into every arc, and with scan_en left free, so that the top sees the
# scan arcs in shift mode. test_mode stays low, which keeps the clock gates' test paths out of the views.
VIEWS = $(OUT)/views
# A level's own views at a corner read its macros' views at that corner, where a macro has one for each
# corner (the partition's at the top); a macro with one typical view keeps it.
corner_macro_libs = $$(echo "$(MACRO_LIBS)" | sed "s/_ss\.lib/_$(1).lib/g")
VIEW_CORNERS = ss tt ff
VIEW_SDC_DROPS = set_driving_cell case_analysis.*scan_en
$(OUT)/.views.sum: $(OUT)/3_place.odb FORCE
	$(call content_sum,$(OUT)/3_place.odb $(FUNC_SDC) flow/open.tcl flow/views.tcl,$(VIEW_CORNERS) $(VIEW_SDC_DROPS))

$(VIEWS)/$(DESIGN)_ss.lib: $(OUT)/.views.sum
	@echo "views of $(LEVEL)"
	@mkdir -p $(VIEWS)
	grep -v $(foreach command,$(VIEW_SDC_DROPS),-e '$(command)') $(FUNC_SDC) > $(VIEWS)/$(DESIGN)_views.sdc
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$(echo $$corner | tr a-z A-Z); \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS) LIB_FILES="$(foreach vt,$(CELL_VTS),$(foreach group,$(CELL_GROUPS),\
	    $(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$${CORNER}_nldm,$(group)))) $(call corner_macro_libs,$$corner)" \
	    $(RUN_LAYOUT) -log $(LOGS)/views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done

views: $(VIEWS)/$(DESIGN)_ss.lib

# Equivalence of the placed netlist against the RTL
equivalence: $(OUT)/3_place.odb
	SYNTH_DIR=$(OUT) $(RUN_EQUIVALENCE) $(OUT)/3_place.v $(OUT)/equivalence

# Layout picture
$(OUT)/.picture.sum: $(OUT)/3_place.odb FORCE
	$(call content_sum,$(OUT)/3_place.odb flow/picture.tcl,)

$(OUT)/3_place.png: $(OUT)/.picture.sum
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=3_place openroad -exit -no_splash -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1

picture: $(OUT)/3_place.png

# Floorplan and scan check
CHECK = openroad -exit -no_splash -no_init -threads 1 flow/check_floorplan.tcl
check-floorplan: $(OUT)/3_place.odb
	CHECK_STAGE=2_floorplan $(CHECK) | tee $(LOGS)/check_2_floorplan.log | grep -E '^(PASS|FAIL|floorplan)'
	CHECK_STAGE=3_place $(CHECK) | tee $(LOGS)/check_3_place.log | grep -E '^(PASS|FAIL|floorplan)'

# A wrong outline must fail the check
WRONG_OUTLINE = $(BUILD)/flow/wrong_outline
check-floorplan-fails: $(BUILD)/wse_part/1_synth.v
	mkdir -p $(WRONG_OUTLINE)
	cp $(BUILD)/wse_part/1_synth.v $(WRONG_OUTLINE)/1_synth.v
	$(MAKE) LEVEL=wse_part OUT=$(WRONG_OUTLINE) CASE=tests/cases/wse_part_wrong_outline.mk -o $(WRONG_OUTLINE)/1_synth.v floorplan
	if CHECK_STAGE=2_floorplan LEVEL=wse_part RESULTS_DIR=$(WRONG_OUTLINE) $(CHECK) > $(WRONG_OUTLINE)/check.log; then \
	  echo "the check passed a wrong outline"; exit 1; fi
	grep '^FAIL utilization' $(WRONG_OUTLINE)/check.log
	@echo "the check failed the wrong outline, as it must"

# Sign-off
# Every level of both revisions is built to GDS, the partition's revision A first with its final views. The
# partition's whole sign-off run then goes side by side with the rest of the layouts: the top's revision A,
# both levels' revision B from revision A's routed databases, and the XORs of the two revisions. Two streams
# follow side by side: the top's revision A and then the project's own checks on the final netlists, and
# revision B's partition and then its top. A top follows the partition run of its own revision, since it
# reads that run. Every step runs even after a failure, and the target fails if any did. Each
# configuration is judged at the release bars, which compare its figures with runs/signoff.csv. The
# sign-off writes that record only in a run of its own: after a change that moves the figures, run make
# signoff SIGNOFF_FLAGS=--record and commit the file. The cores are pinned: the partition's first run
# takes SIGNOFF_CORES beside the layouts' THREADS, and each run of the two streams SIGNOFF_PAIR_CORES. One
# top alone at 14 cores ran out of the machine's 47 GB, since its simulations and decks run side by side;
# the two tops at 7 cores each, beside the own power check, peaked at 46 GB and 22 GB of swap. Run one
# after the other, the four runs took over seven hours.
SIGNOFF_LEVELS = wse_part wse_top wse_part_revb wse_top_revb
SIGNOFF_FLAGS ?= --release
SIGNOFF_CORES = 10
SIGNOFF_PAIR_CORES = 7
OWN_CHECK_STAGES = RESET_STAGE=6_final SCAN_STAGE=6_final SPARE_STAGE=6_final POWER_STAGE=6_final
SIGNOFF_FAILED = $(BUILD)/signoff/failed.txt

signoff-level-%: FORCE
	@mkdir -p $(BUILD)/signoff
	@echo "== signoff $*"
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$* $(SIGNOFF_FLAGS) \
	  > $(BUILD)/signoff/$*.log 2>&1; status=$$?; tail -1 $(BUILD)/signoff/$*.log; exit $$status

signoff-layouts: FORCE
	$(MAKE) LEVEL=wse_top gds final-views route-picture
	$(MAKE) revb-all

# The two streams; each notes its failed steps in SIGNOFF_FAILED
signoff-stream-a: FORCE
	@mkdir -p $(BUILD)/signoff
	@$(MAKE) --no-print-directory SIGNOFF_CORES=$(SIGNOFF_PAIR_CORES) signoff-level-wse_top \
	  || echo "signoff wse_top" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory own-checks $(OWN_CHECK_STAGES) || echo "own checks" >> $(SIGNOFF_FAILED)

signoff-stream-b: FORCE
	@mkdir -p $(BUILD)/signoff
	@$(MAKE) --no-print-directory SIGNOFF_CORES=$(SIGNOFF_PAIR_CORES) signoff-level-wse_part_revb \
	  || echo "signoff wse_part_revb" >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory SIGNOFF_CORES=$(SIGNOFF_PAIR_CORES) signoff-level-wse_top_revb \
	  || echo "signoff wse_top_revb" >> $(SIGNOFF_FAILED)

signoff:
	$(MAKE) LEVEL=wse_part gds final-views route-picture
	@mkdir -p $(BUILD)/signoff; rm -f $(SIGNOFF_FAILED); \
	$(MAKE) -k -j 2 --output-sync=target signoff-level-wse_part signoff-layouts \
	  || echo "partition sign-off or layouts" >> $(SIGNOFF_FAILED); \
	$(MAKE) -j 2 --output-sync=target signoff-stream-a signoff-stream-b \
	  || echo "a sign-off stream stopped" >> $(SIGNOFF_FAILED); \
	for level in $(SIGNOFF_LEVELS); do tail -1 $(BUILD)/signoff/$$level.log; done; \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "FAIL signoff: $$(paste -sd, $(SIGNOFF_FAILED) | sed 's/,/, /g')"; exit 1; fi; \
	echo "signoff: every step ran to its end and every own check passed;" \
	  "only a configuration whose SIGNOFF line above says PASS is signed off"

clean-level:
	rm -rf $(OUT)

tool-versions:
	@$(TOOL_VERSIONS)
include flow/backend.mk
include eco/revb.mk
include checks/checks.mk
include flow/reports.mk
include flow/handoff.mk
include flow/revb.mk
