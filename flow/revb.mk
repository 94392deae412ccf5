# Revision B: metal-only change from spare cells on revision A's routed layout

REVB_OUT       = $(BUILD)/$(LEVEL)_revb
REVB_CHANGE   := $(call level_default,REVB_CHANGE,flow/$(LEVEL)_revb.tcl)
REVB_DESIGN   := $(call level_default,REVB_DESIGN,designs/$(LEVEL)_revb.json)
REVB_RTL       = $(if $(wildcard $(REVB_DESIGN)),$(shell python3 -c \
                   'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVB_DESIGN)))
REVB_CLOCKS    = $(if $(wildcard $(REVB_DESIGN)),$(shell python3 -c \
                   'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(REVB_DESIGN)))
REVB_MAX_GATES = 30
REVB_LOGS      = $(REVB_OUT)/logs

# The top reads the partition's revision-B views in place of revision A's
REVB_PART        := $(call level_default,REVB_PART,$(BUILD)/wse_part_revb)
revb_views     = $(subst $(BUILD)/wse_part/,$(REVB_PART)/,$(1))
REVB_PART_VIEWS = $(if $(filter wse_part,$(MACRO_MASTERS)),$(REVB_PART)/views/wse_part_final.stamp $(REVB_PART)/6_final.gds)

.PHONY: revb revb-sources revb-synth revb-eco revb-gds revb-views revb-equivalence revb-equivalence-fails xor-revb xor-revb-fails revb-all

# Synthesis of the changed RTL, for equivalence and for the sign-off's synthesized netlist
$(REVB_OUT)/.synth.sum: $(REVB_DIR)/.patched $(REVB_PART_VIEWS) FORCE
	$(call content_sum,$(REVB_DESIGN) $(REVB_RTL) $(FUNC_SDC) $(call revb_views,$(CELL_LIBS) $(MACRO_LIBS)) \
	  tools/synth.tcl tools/tools.mk flow/$(LEVEL).mk,$(SYNTH_SETTINGS))

$(REVB_OUT)/1_synth.v: $(REVB_OUT)/.synth.sum
	@test -n "$(REVB_RTL)" || { echo "revb: no RTL list in $(REVB_DESIGN)"; exit 1; }
	@mkdir -p $(REVB_LOGS)
	@echo "synthesis of $(LEVEL) revision B"
	SYNTH_DIR=$(REVB_OUT) RTL_FILES="$(REVB_RTL)" MACRO_LIBS="$(call revb_views,$(MACRO_LIBS))" \
	  LEF_FILES="$(call revb_views,$(LEF_FILES))" $(RUN_SYNTHESIS) > $(REVB_LOGS)/1_synth.log 2>&1
	@tail -n 4 $(REVB_OUT)/synth_results.txt

revb-synth: $(REVB_OUT)/1_synth.v

# Spares wired into revision A's routed layout, and the touched nets routed again
$(REVB_OUT)/.eco.sum: $(OUT)/6_final.odb $(REVB_PART_VIEWS) FORCE
	$(call content_sum,$(OUT)/6_final.odb $(REVB_CHANGE) flow/eco_revb.tcl flow/read_constraints.tcl $(FUNC_SDC) \
	  $(call revb_views,$(SLOW_LIB_FILES) $(FAST_LIB_FILES)),$(REVB_MAX_GATES))

$(REVB_OUT)/6_final.odb: $(REVB_OUT)/.eco.sum
	@mkdir -p $(REVB_LOGS)
	@echo "revision B change of $(LEVEL)"
	RESULTS_DIR=$(REVB_OUT) ECO_START=$(OUT)/6_final.odb ECO_CHANGE=$(REVB_CHANGE) ECO_MAX_GATES=$(REVB_MAX_GATES) \
	  SLOW_LIB_FILES="$(call revb_views,$(SLOW_LIB_FILES))" FAST_LIB_FILES="$(call revb_views,$(FAST_LIB_FILES))" \
	  $(RUN_LAYOUT) -log $(REVB_LOGS)/6_eco.log flow/eco_revb.tcl > /dev/null
	@cat $(REVB_OUT)/reports/eco_revb_spares.txt $(REVB_OUT)/reports/eco_revb_summary.txt

revb-eco: $(REVB_OUT)/6_final.odb

# GDS, with the partition's revision-B layout at the top
$(REVB_OUT)/.gds.sum: $(REVB_OUT)/6_final.odb $(call revb_views,$(filter $(BUILD)/%,$(CELL_GDS))) FORCE
	$(call content_sum,$(REVB_OUT)/6_final.def flow/gds.py $(call revb_views,$(filter $(BUILD)/%,$(CELL_GDS))),$(EMPTY_CELLS))

$(REVB_OUT)/6_final.gds: $(REVB_OUT)/.gds.sum
	@echo "GDS of $(LEVEL) revision B"
	RESULTS_DIR=$(REVB_OUT) LEF_FILES="$(call revb_views,$(LEF_FILES))" CELL_GDS="$(call revb_views,$(CELL_GDS))" \
	  $(PYTHON_EXE) flow/gds.py > $(REVB_LOGS)/6_gds.log 2>&1
	@tail -n 1 $(REVB_LOGS)/6_gds.log

revb-gds: $(REVB_OUT)/6_final.gds

# Partition views, each corner in a session of its own, as for revision A
REVB_VIEWS = $(REVB_OUT)/views
$(REVB_OUT)/.final_views.sum: $(REVB_OUT)/6_final.odb FORCE
	$(call content_sum,$(REVB_OUT)/6_final.odb $(REVB_OUT)/6_final.spef $(FUNC_SDC) \
	  flow/partition_views.tcl,$(VIEW_CORNERS) $(VIEW_SDC_DROPS))

$(REVB_VIEWS)/$(DESIGN)_final.stamp: $(REVB_OUT)/.final_views.sum
	@echo "final views of $(LEVEL) revision B"
	@mkdir -p $(REVB_VIEWS)
	grep -v $(foreach command,$(VIEW_SDC_DROPS),-e '$(command)') $(FUNC_SDC) > $(REVB_VIEWS)/$(DESIGN)_views.sdc
	for corner in $(VIEW_CORNERS); do \
	  RESULTS_DIR=$(REVB_OUT) VIEW_CORNER=$$corner VIEWS_DIR=$(REVB_VIEWS) \
	    LIB_FILES="$(call corner_libs,$$(echo $$corner | tr a-z A-Z)) $(call corner_macro_libs,$$corner)" \
	    $(RUN_LAYOUT) -log $(REVB_LOGS)/final_views_$$corner.log flow/partition_views.tcl > /dev/null || exit 1; \
	done
	touch $@

revb-views: $(REVB_VIEWS)/$(DESIGN)_final.stamp

# The top's change waits for the partition's
# A call from the top would hand the top's settings down to the partition through the environment, and
# rebuild revision A's partition with them, so the partition is built first by its own call (revb-all).
ifeq ($(LEVEL),wse_top)
$(REVB_PART)/views/wse_part_final.stamp $(REVB_PART)/6_final.gds:
	@echo "revb: $@ is missing, so run make LEVEL=wse_part revb first"; exit 1
endif

# Everything of a level
ifeq ($(LEVEL),wse_part)
revb: revb-gds revb-views revb-synth
else
revb: revb-gds revb-synth
endif

# The changed sources alone, as continuous integration wants them
revb-sources: $(REVB_DIR)/.patched

# Both levels, the partition first
revb-all:
	$(MAKE) LEVEL=wse_part revb
	$(MAKE) LEVEL=wse_top revb

# Equivalence of the revision-B netlist against the changed RTL
# The checker runs in its own folder and refuses paths through a link, so the partition's views are given
# by their real paths.
revb-equivalence: $(REVB_OUT)/6_final.odb $(REVB_OUT)/1_synth.v
	SYNTH_DIR=$(REVB_OUT) RTL_FILES="$(REVB_RTL)" MACRO_LIBS="$(realpath $(call revb_views,$(MACRO_LIBS)))" \
	  EQUIVALENCE_CLOCKS="$(REVB_CLOCKS)" EQUIVALENCE_NAMES=$(REVB_OUT)/reports/eco_revb_registers.txt \
	  $(RUN_EQUIVALENCE) $(REVB_OUT)/6_final.v $(REVB_OUT)/equivalence

# Layout XOR of the two revisions below M1
xor-revb: $(REVB_OUT)/6_final.gds $(OUT)/6_final.gds
	$(PYTHON_EXE) flow/xor_layers.py $(OUT)/6_final.gds $(REVB_OUT)/6_final.gds $(REVB_OUT)/reports/xor_revb.txt

# A spare moved by one site must fail the XOR
XOR_FAULT = $(REVB_OUT)/xor_fault
xor-revb-fails: $(REVB_OUT)/6_final.gds $(OUT)/6_final.gds
	@mkdir -p $(XOR_FAULT)
	spare=$$(awk 'NR == 2 { print $$1 }' $(REVB_OUT)/reports/eco_revb_spares.txt); \
	  step=$$(awk '/^ROW / { for (i = 1; i < NF; i++) if ($$i == "STEP") { print $$(i + 1); exit } }' $(REVB_OUT)/6_final.def); \
	  echo "moving $$spare by $$step database units"; \
	  awk -v name="$$spare" -v step="$$step" '$$1 == "-" && $$2 == name { \
	    for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += step; break } } { print }' \
	    $(REVB_OUT)/6_final.def > $(XOR_FAULT)/6_final.def; \
	  ! cmp -s $(REVB_OUT)/6_final.def $(XOR_FAULT)/6_final.def
	RESULTS_DIR=$(XOR_FAULT) LEF_FILES="$(call revb_views,$(LEF_FILES))" CELL_GDS="$(call revb_views,$(CELL_GDS))" \
	  $(PYTHON_EXE) flow/gds.py > $(XOR_FAULT)/gds.log 2>&1
	if $(PYTHON_EXE) flow/xor_layers.py $(OUT)/6_final.gds $(XOR_FAULT)/6_final.gds $(XOR_FAULT)/xor.txt; then \
	  echo "the XOR passed a spare moved by one site"; exit 1; fi
	grep '^FAIL xor' $(XOR_FAULT)/xor.txt
	@echo "the XOR failed the moved spare, as it must"

# The revision-B netlist must differ from revision A's RTL
# The script is named here rather than in the tool settings, which every synthesis sums, so that adding it
# rebuilds nothing of revision A.
RUN_EQUIVALENCE_DIFFERS = tools/equivalence_differs.sh
revb-equivalence-fails: $(REVB_OUT)/6_final.odb
	SYNTH_DIR=$(OUT) MACRO_LIBS="$(realpath $(call revb_views,$(MACRO_LIBS)))" EQUIVALENCE_CLOCKS="$(REVB_CLOCKS)" \
	  $(RUN_EQUIVALENCE_DIFFERS) $(REVB_OUT)/6_final.v $(REVB_OUT)/equivalence_rev_a
