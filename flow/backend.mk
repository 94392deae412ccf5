# Clock tree, routing, final layout, GDS and partition views

# Level defaults
# A setting that the level's own file leaves out takes its default here, also in a make started by another
# level's make, which exports that level's value into the environment.
level_default = $(if $(filter file override command,$(origin $(1))),$($(1)),$(2))

# Corners
# The memories have a typical view alone, which serves both corners. A partition has a view for each.
SLOW_LIB_FILES = $(call corner_libs,SS) $(MACRO_LIBS)
FAST_LIB_FILES = $(call corner_libs,FF) $(subst _ss.lib,_ff.lib,$(MACRO_LIBS))

# Clock tree
CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_L
CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE     = 20
CTS_CLUSTER_DIAMETER = 40
SETUP_MARGIN        := $(call level_default,SETUP_MARGIN,10)
HOLD_MARGIN         := $(call level_default,HOLD_MARGIN,10)
# Partition clock taps
# Each partition is fed from a buffer beside its clock pin, and the top's tree waits behind a chain of
# buffers, one step of about this many ps each, until its registers meet the partitions' registers.
CLOCK_PORT           = clk
PARTITION_MASTERS    = $(filter-out $(MEMORY_MASTERS),$(MACRO_MASTERS))
PARTITION_CLOCK_PIN  = clk
ROOT_DELAY_BUFFER    = BUFx4_ASAP7_75t_L
ROOT_DELAY_STEP      = 40

# Memory clock taps
# Each memory is clocked this many ps ahead of the registers that drive it, which covers most of its 50 ps
# hold time and lends the same to its read path.
MEMORY_MASTERS       = $(filter fakeram%,$(MACRO_MASTERS))
MEMORY_CLOCK_PIN     = clk
MEMORY_CLOCK_LEAD    = 45
MEMORY_TAP_BUFFER    = BUFx12f_ASAP7_75t_L
MEMORY_TAP_DELAY     = 40
MEMORY_TAP_PS_PER_UM = 0.1

# Hold repair
# HOLD_PADDING = 0 keeps hold repair to the endpoints that miss the hold margin.
HOLD_PADDING        := $(call level_default,HOLD_PADDING,1)
# Routing
ROUTE_LAYER_ADJUSTMENT := $(call level_default,ROUTE_LAYER_ADJUSTMENT,0.1)
SLEW_MARGIN            := $(call level_default,SLEW_MARGIN,15)
CAP_MARGIN             = 15
PORT_BUFFER            = BUFx2_ASAP7_75t_R
ANTENNA_MARGIN         = 10
FILL_CELLS             = $(foreach vt,R L,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
                           $(cell)_ASAP7_75t_$(vt)))

# GDS
PYTHON_EXE   ?= python3
LAYER_TECH    = $(PLATFORM_DIR)/KLayout/asap7.lyt
# The memories have no layout in the kit and stay empty. A hardened partition brings its own GDS.
CELL_GDS      = $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                $(foreach master,$(filter-out $(MEMORY_MASTERS),$(MACRO_MASTERS)),$(BUILD)/$(master)/6_final.gds)
EMPTY_CELLS   = $(MEMORY_MASTERS)

.PHONY: cts route final gds final-views route-picture

# Clock tree, memory taps and repair at both corners
CTS_SETTINGS = $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(SETUP_MARGIN) \
               $(HOLD_MARGIN) $(CLOCK_PORT) $(PARTITION_MASTERS) $(PARTITION_CLOCK_PIN) $(ROOT_DELAY_BUFFER) \
               $(ROOT_DELAY_STEP) $(MEMORY_MASTERS) $(MEMORY_CLOCK_LEAD) $(MEMORY_TAP_BUFFER) $(MEMORY_TAP_DELAY) $(MEMORY_TAP_PS_PER_UM) \
               $(HOLD_REPAIR_ARGS)
$(OUT)/.cts.sum: $(OUT)/3_place.odb FORCE
	$(call content_sum,$(OUT)/3_place.odb flow/cts.tcl flow/partition_taps.tcl flow/scan_order.tcl \
	  flow/read_constraints.tcl flow/report.tcl $(FUNC_SDC) \
	  flow/$(LEVEL).mk,$(CTS_SETTINGS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(DONT_USE))

$(OUT)/4_cts.odb: $(OUT)/.cts.sum
	@echo "clock tree of $(LEVEL)"
	$(RUN_LAYOUT) -log $(LOGS)/4_cts.log flow/cts.tcl > /dev/null
	@cat $(OUT)/reports/4_cts_summary.txt

cts: $(OUT)/4_cts.odb

# Global route, timing repair on it, antennas and detailed route
# MODE_PORTS lists ports under case analysis that the wire repair frees. A level that sets ROUTE_ECO = 1 then
# repairs slew and capacitance on the routed database with them free, and the repaired database takes the
# stage's name. The routed one is kept as 5_2_detailed.odb.
MODE_PORTS := $(call level_default,MODE_PORTS,)
ROUTE_SETTINGS = $(ROUTE_LAYER_ADJUSTMENT) $(SLEW_MARGIN) $(CAP_MARGIN) $(PORT_BUFFER) $(ANTENNA_MARGIN) $(SETUP_MARGIN) $(HOLD_MARGIN) $(DONT_USE) \
                 $(MODE_PORTS) $(HOLD_REPAIR_ARGS)$(if $(filter 1,$(ROUTE_ECO)), $(ECO_HOLD_MARGIN))
ROUTE_ECO := $(call level_default,ROUTE_ECO,0)
# The ECO's hold margin on the extracted routes, where the flow's timer read the top's worst hold end 3 ps
# below sign-off's
ECO_HOLD_MARGIN = 5
ECO_INPUTS = $(if $(filter 1,$(ROUTE_ECO)),flow/eco.tcl)
$(OUT)/.route.sum: $(OUT)/4_cts.odb FORCE
	$(call content_sum,$(OUT)/4_cts.odb flow/route.tcl flow/read_constraints.tcl $(FUNC_SDC) flow/$(LEVEL).mk \
	  $(ECO_INPUTS),$(ROUTE_SETTINGS))

$(OUT)/5_route.odb: $(OUT)/.route.sum
	@echo "routing of $(LEVEL)"
	$(RUN_LAYOUT) -log $(LOGS)/5_route.log flow/route.tcl > /dev/null
ifeq ($(ROUTE_ECO),1)
	@echo "electrical ECO of $(LEVEL)"
	$(RUN_LAYOUT) -log $(LOGS)/5_eco.log flow/eco.tcl > /dev/null
	cp $(OUT)/5_route.odb $(OUT)/5_2_detailed.odb
	cp $(OUT)/5_eco.odb $(OUT)/5_route.odb
	@cat $(OUT)/reports/5_eco_summary.txt
endif
	@cat $(OUT)/reports/5_global_summary.txt

route: $(OUT)/5_route.odb

# Fill, final database, DEF, netlist and parasitics
$(OUT)/.final.sum: $(OUT)/5_route.odb FORCE
	$(call content_sum,$(OUT)/5_route.odb flow/finish.tcl flow/read_constraints.tcl $(FUNC_SDC),$(FILL_CELLS) $(MODE_PORTS))

$(OUT)/6_final.odb: $(OUT)/.final.sum
	@echo "final layout of $(LEVEL)"
	$(RUN_LAYOUT) -log $(LOGS)/6_final.log flow/finish.tcl > /dev/null
	@cat $(OUT)/reports/6_final_summary.txt

final: $(OUT)/6_final.odb

# GDS
$(OUT)/.gds.sum: $(OUT)/6_final.odb $(filter $(BUILD)/%,$(CELL_GDS)) FORCE
	$(call content_sum,$(OUT)/6_final.def flow/gds.py $(filter $(BUILD)/%,$(CELL_GDS)),$(EMPTY_CELLS))

$(OUT)/6_final.gds: $(OUT)/.gds.sum
	@echo "GDS of $(LEVEL)"
	$(PYTHON_EXE) flow/gds.py > $(LOGS)/6_gds.log 2>&1
	@tail -n 1 $(LOGS)/6_gds.log

gds: $(OUT)/6_final.gds

# Partition views from the final layout
# They replace the views from placement, so they are written after those. Each corner has a session of its
# own, from the constraints without the driving cell. Their sum takes the placement views' sum, not the file
# that this step overwrites, so that a finished step is not run again.
$(OUT)/.final_views.sum: $(OUT)/6_final.odb $(VIEWS)/$(DESIGN)_ss.lib FORCE
	$(call content_sum,$(OUT)/6_final.odb $(OUT)/6_final.spef $(OUT)/.views.sum $(FUNC_SDC) \
	  flow/partition_views.tcl,$(VIEW_CORNERS) $(VIEW_SDC_DROPS))

$(VIEWS)/$(DESIGN)_final.stamp: $(OUT)/.final_views.sum
	@echo "final views of $(LEVEL)"
	grep -v $(foreach command,$(VIEW_SDC_DROPS),-e '$(command)') $(FUNC_SDC) > $(VIEWS)/$(DESIGN)_views.sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS) \
	    LIB_FILES="$(call corner_libs,$$(echo $$corner | tr a-z A-Z)) $(call corner_macro_libs,$$corner)" \
	    $(RUN_LAYOUT) -log $(LOGS)/final_views_$$corner.log flow/partition_views.tcl > /dev/null || exit 1; \
	done
	touch $@

final-views: $(VIEWS)/$(DESIGN)_final.stamp

# The partition goes on to GDS and its final views
ifeq ($(LEVEL),wse_part)
level: gds final-views
endif

# Picture of the routed layout for the documents
ROUTE_PICTURE_WIDTH = 800
$(OUT)/.final_picture.sum: $(OUT)/6_final.odb FORCE
	$(call content_sum,$(OUT)/6_final.odb flow/picture.tcl,$(ROUTE_PICTURE_WIDTH))

$(OUT)/6_final.png: $(OUT)/.final_picture.sum
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_final PICTURE_WIDTH=$(ROUTE_PICTURE_WIDTH) \
	  openroad -exit -no_splash -no_init flow/picture.tcl > $(LOGS)/picture_final.log 2>&1

doc/$(DESIGN)_route.png: $(OUT)/6_final.png
	cp $< $@

route-picture: doc/$(DESIGN)_route.png
