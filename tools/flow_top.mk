# Top place-and-route steps
#
# laypnr runs the flow/top_*.tcl scripts (OpenROAD Tcl) on the partition's abstract views.

TOP_RUN := TOP_RESULTS=$(TOP) TOP_DESIGN=$(TOP_DESIGN) TOP_NETLIST=$(TOP_NETLIST) \
    TOP_PART_LEF=$(TOP_PART_LEF) TOP_PART_LIB=$(TOP_PART_LIB) TOP_MEMORY=$(TOP_MEMORY) \
    TOP_PARTITION=$(TOP_PARTITION) TOP_SDC_FUNC=$(TOP_SDC_FUNC) \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=8
TOP_LAYPNR := $(TOP_RUN) laypnr -threads 8 -no_splash -exit
TOP_COMMON := flow/top_load.tcl

# The settings each stage reads
TOP_FLOORPLAN_SETTINGS := TOP_SITE TOP_CORE_MARGIN TOP_WEST_GAP TOP_PARTITIONS TOP_PARTITION_ORIENTS TOP_CHANNEL \
    TOP_CHANNEL_MAX TOP_SPINE_WIDTH TOP_GUIDE_WIDTH TOP_PARTITION_REGISTERS TOP_MACRO_CHANNEL TOP_MACRO_HALO_X TOP_MACRO_HALO_Y \
    TOP_ROW_MIN_WIDTH TOP_TAP_CELL TOP_TAP_DISTANCE TOP_MEMORY TOP_PARTITION TOP_WEST_PREFIXES
TOP_PIN_SETTINGS := TOP_PIN_LAYER_HORIZONTAL TOP_PIN_LAYER_VERTICAL TOP_WEST_PREFIXES TOP_MIDDLE_PINS \
    TOP_BUS_PINS TOP_MIDDLE_PIN_SPAN
TOP_POWER_GRID_SETTINGS := $(filter TOP_PDN_%,$(.VARIABLES)) TOP_BUMP_PITCH TOP_BUMP_PAD TOP_MEMORY TOP_PARTITION
TOP_PLACE_SETTINGS := TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_PLACE_DENSITY TOP_DONT_USE_CELLS
top_env = $(foreach name,$(sort $(1)),$(name)='$($(name))')

.PHONY: top-floorplan top-pins top-power-grid top-global-place top-detail-place top-timing top-ir

top-floorplan: $(TOP)/2_floorplan.odb
top-pins: $(TOP)/3_pins.odb
top-power-grid: $(TOP)/4_power_grid.odb
top-global-place: $(TOP)/5_global_place.odb
top-detail-place: $(TOP)/6_detail_place.odb
top-timing: $(TOP)/reports/5_global_place.func.rpt $(TOP)/reports/5_global_place.shift.rpt \
    $(TOP)/reports/6_detail_place.func.rpt $(TOP)/reports/6_detail_place.shift.rpt
top-ir: $(TOP)/reports/6_detail_place.ir.rpt

# Floorplan and pins. The netlist and the partition's views are made by other rules: they are hashed into
# the stamps and never named as prerequisites, so that a top run never starts synthesis or the partition's flow.
$(TOP)/2_floorplan.inputs: FORCE
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@$(STAMP) $@ $(call settings,$(TOP_FLOORPLAN_SETTINGS)) -- $(TOP_NETLIST) $(TOP_PART_LEF) $(TOP_PART_LIB) \
	    flow/top_floorplan.tcl $(TOP_COMMON) $(TOP_SDC_FUNC) $(SDC_SHARED)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.inputs
	$(call top_env,$(TOP_FLOORPLAN_SETTINGS)) $(TOP_LAYPNR) -log $(TOP)/logs/2_floorplan.log flow/top_floorplan.tcl > /dev/null
	grep -E "^(Partition|Channels|Core|Placed|Guided)" $(TOP)/logs/2_floorplan.log

$(TOP)/3_pins.inputs: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(call settings,$(TOP_PIN_SETTINGS)) -- $< flow/top_pins.tcl $(TOP_COMMON)

$(TOP)/3_pins.odb: $(TOP)/3_pins.inputs
	$(call top_env,$(TOP_PIN_SETTINGS)) $(TOP_LAYPNR) -log $(TOP)/logs/3_pins.log flow/top_pins.tcl > /dev/null

# Power grid
$(TOP)/4_power_grid.inputs: $(TOP)/3_pins.odb FORCE
	@$(STAMP) $@ $(call settings,$(TOP_POWER_GRID_SETTINGS)) -- $< flow/top_power_grid.tcl $(TOP_COMMON)

$(TOP)/4_power_grid.odb $(TOP)/4_power_grid.def &: $(TOP)/4_power_grid.inputs
	$(call top_env,$(TOP_POWER_GRID_SETTINGS)) $(TOP_LAYPNR) -log $(TOP)/logs/4_power_grid.log flow/top_power_grid.tcl > /dev/null

# Placement
$(TOP)/5_global_place.inputs: $(TOP)/4_power_grid.odb FORCE
	@$(STAMP) $@ $(call settings,$(TOP_PLACE_SETTINGS)) -- $< flow/top_global_place.tcl $(TOP_COMMON) \
	    $(TOP_PART_LIB) $(TOP_SDC_FUNC) $(SDC_SHARED)

$(TOP)/5_global_place.odb: $(TOP)/5_global_place.inputs
	$(call top_env,$(TOP_PLACE_SETTINGS)) $(TOP_LAYPNR) -log $(TOP)/logs/5_global_place.log flow/top_global_place.tcl > /dev/null

$(TOP)/6_detail_place.inputs: $(TOP)/5_global_place.odb FORCE
	@$(STAMP) $@ $(call settings,$(TOP_PLACE_SETTINGS)) -- $< flow/top_detail_place.tcl $(TOP_COMMON) \
	    $(TOP_PART_LIB) $(TOP_SDC_FUNC) $(SDC_SHARED)

$(TOP)/6_detail_place.odb $(TOP)/6_detail_place.def &: $(TOP)/6_detail_place.inputs
	$(call top_env,$(TOP_PLACE_SETTINGS)) $(TOP_LAYPNR) -log $(TOP)/logs/6_detail_place.log flow/top_detail_place.tcl > /dev/null

# Timing at the slow corner, one report for each stage and mode
$(TOP)/reports/%.func.rpt: $(TOP)/%.odb flow/top_timing.tcl $(TOP_COMMON) $(TOP_SDC_FUNC) $(SDC_SHARED)
	TIMING_ODB=$< TIMING_SDC=$(TOP_SDC_FUNC) TIMING_MODE=func TIMING_REPORT=$@ \
	    $(TOP_LAYPNR) -log $(TOP)/logs/$*.func.timing.log flow/top_timing.tcl > /dev/null
	head -6 $@

$(TOP)/reports/%.shift.rpt: $(TOP)/%.odb flow/top_timing.tcl $(TOP_COMMON) $(TOP_SDC_SHIFT) $(SDC_SHARED)
	TIMING_ODB=$< TIMING_SDC=$(TOP_SDC_SHIFT) TIMING_MODE=shift TIMING_REPORT=$@ \
	    $(TOP_LAYPNR) -log $(TOP)/logs/$*.shift.timing.log flow/top_timing.tcl > /dev/null
	head -6 $@

# Static drop of each rail at the bumps, from the flow's own analysis
$(TOP)/reports/6_detail_place.ir.rpt: $(TOP)/6_detail_place.odb $(TOP)/bumps.csv flow/top_ir.tcl $(TOP_COMMON)
	IR_ODB=$< IR_SOURCES=$(TOP)/bumps IR_REPORT=$@ IR_INPUT_ACTIVITY=$(TOP_IR_INPUT_ACTIVITY) \
	    TOP_M8_RESISTANCE=$(TOP_M8_RESISTANCE) TOP_M9_RESISTANCE=$(TOP_M9_RESISTANCE) \
	    $(TOP_LAYPNR) -log $(TOP)/logs/6_detail_place.ir.log flow/top_ir.tcl > /dev/null
	cat $@
