# Top place-and-route steps
#
# laypnr runs the flow/top_*.tcl scripts (OpenROAD Tcl) on the partition's abstract views.

TOP_RUN := TOP_RESULTS=$(TOP) TOP_DESIGN=$(TOP_DESIGN) TOP_NETLIST=$(TOP_NETLIST) \
    TOP_PART_LEF=$(TOP_PART_LEF) TOP_PART_LIB=$(TOP_PART_LIB) TOP_MEMORY=$(TOP_MEMORY) \
    TOP_PARTITION=$(TOP_PARTITION) TOP_SDC_FUNC=$(TOP_SDC_FUNC) \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(NUM_CORES)
TOP_LAYPNR := $(TOP_RUN) laypnr -threads $(NUM_CORES) -no_splash -exit
TOP_COMMON := flow/top_load.tcl flow/query.tcl flow/extract.tcl $(wildcard tools/hooks/top_repair.tcl)

# The settings each stage reads
TOP_FLOORPLAN_SETTINGS := TOP_SITE TOP_CORE_MARGIN TOP_WEST_GAP TOP_PARTITIONS TOP_PARTITION_ORIENTS TOP_CHANNEL \
    TOP_CHANNEL_MAX TOP_SPINE_WIDTH TOP_GUIDE_WIDTH TOP_PARTITION_REGISTERS TOP_MACRO_CHANNEL TOP_MACRO_HALO_X TOP_MACRO_HALO_Y \
    TOP_ROW_MIN_WIDTH TOP_TAP_CELL TOP_TAP_DISTANCE TOP_MEMORY TOP_PARTITION TOP_WEST_PREFIXES
TOP_PIN_SETTINGS := TOP_PIN_LAYER_HORIZONTAL TOP_PIN_LAYER_VERTICAL TOP_WEST_PREFIXES TOP_MIDDLE_PINS \
    TOP_BUS_PINS TOP_MIDDLE_PIN_SPAN
TOP_POWER_GRID_SETTINGS := $(filter TOP_PDN_%,$(.VARIABLES)) TOP_BUMP_PITCH TOP_BUMP_PAD TOP_MEMORY TOP_PARTITION
TOP_PLACE_SETTINGS := TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_PLACE_DENSITY TOP_DONT_USE_CELLS TOP_PARTITION \
    TOP_WEST_PREFIXES
TOP_SCAN_SETTINGS := TOP_SCAN_CHAINS TOP_SCAN_FIRST_STAGE TOP_SCAN_ENABLE_FANOUT
TOP_CTS_SETTINGS := $(TOP_PLACE_SETTINGS) TOP_MIN_CLOCK_LAYER TOP_TREE_CORNERS TOP_CTS_WIRE_LAYER TOP_CTS_BUFFER TOP_CTS_MAX_SKEW \
    TOP_SETUP_MARGIN TOP_MEMORY TOP_PARTITION TOP_WEST_PREFIXES TOP_SCAN_CHAINS TOP_SCAN_FIRST_STAGE
TOP_ROUTE_SETTINGS := $(TOP_PLACE_SETTINGS) TOP_MIN_CLOCK_LAYER TOP_TREE_CORNERS TOP_ROUTING_ADJUSTMENT TOP_SETUP_MARGIN TOP_HOLD_CELLS \
    TOP_CTS_BUFFER TOP_PARTITION_CLOCK_PIN TOP_PARTITION_HOLD_MARGIN TOP_PARTITION_BALANCE_STEP \
    TOP_PARTITION TOP_WEST_PREFIXES
TOP_ECO_SETTINGS := $(TOP_ROUTE_SETTINGS) TOP_ECO_STEPS TOP_ECO_ROUNDS TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_MARGIN TOP_ECO_CLOCK_BUFFER_DELAY \
    TOP_ECO_CLOCK_FINE_BUFFER TOP_ECO_CLOCK_FINE_DELAY TOP_ECO_CLOCK_TRIM_CELLS
TOP_FINISH_SETTINGS := TOP_TREE_CORNERS TOP_FILL_CELLS
top_env = $(foreach name,$(sort $(1)),$(name)='$($(name))')

.PHONY: top-floorplan top-pins top-power-grid top-scan top-global-place top-scan-stitch top-detail-place top-timing top-ir \
    top-cts top-global-route top-detail-route top-eco top-finish top-gds top-views top signoff-top

top-floorplan: $(TOP)/2_floorplan.odb
top-pins: $(TOP)/3_pins.odb
top-power-grid: $(TOP)/4_power_grid.odb
top-scan: $(TOP)/4_1_scan.odb
top-global-place: $(TOP)/5_global_place.odb
top-scan-stitch: $(TOP)/5_1_scan_stitch.odb
top-detail-place: $(TOP)/6_detail_place.odb
top-timing: $(TOP)/reports/5_global_place.func.rpt $(TOP)/reports/5_global_place.shift.rpt \
    $(TOP)/reports/6_detail_place.func.rpt $(TOP)/reports/6_detail_place.shift.rpt
top-ir: $(TOP)/reports/6_detail_place.ir.rpt
top-cts: $(TOP)/7_cts.odb
top-global-route: $(TOP)/8_global_route.odb
top-detail-route: $(TOP)/9_detail_route.odb
top-eco: $(TOP)/10_eco.odb
top-finish: $(TOP)/11_final.odb
top-gds: $(TOP)/final.gds
top-views: $(TOP)/views/$(TOP_DESIGN).gds $(TOP)/views/$(TOP_DESIGN).v \
    $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP)/views/$(TOP_DESIGN)_$(corner).lib) \
    $(foreach mode,func shift,$(TOP)/views/$(TOP_DESIGN).$(mode).sdc)
top: top-gds top-views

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

# Scan flops
$(TOP)/4_1_scan.inputs: $(TOP)/4_power_grid.odb FORCE
	@$(STAMP) $@ -- $< flow/top_scan_swap.tcl $(TOP_COMMON)

$(TOP)/4_1_scan.odb: $(TOP)/4_1_scan.inputs
	$(TOP_LAYPNR) -log $(TOP)/logs/4_1_scan.log flow/top_scan_swap.tcl > /dev/null
	grep -E "^(Swapped|Kept)" $(TOP)/logs/4_1_scan.log

# Placement, with the scan chains stitched between global and detailed placement
$(TOP)/5_global_place.inputs: $(TOP)/4_1_scan.odb FORCE
	@$(STAMP) $@ $(call settings,$(TOP_PLACE_SETTINGS)) -- $< flow/top_global_place.tcl $(TOP_COMMON) \
	    $(TOP_PART_LIB) $(TOP_SDC_FUNC) $(SDC_SHARED)

$(TOP)/5_global_place.odb: $(TOP)/5_global_place.inputs
	$(call top_env,$(TOP_PLACE_SETTINGS)) $(TOP_LAYPNR) -log $(TOP)/logs/5_global_place.log flow/top_global_place.tcl > /dev/null

$(TOP)/5_1_scan_stitch.inputs: $(TOP)/5_global_place.odb FORCE
	@$(STAMP) $@ $(call settings,$(TOP_SCAN_SETTINGS)) -- $< flow/top_scan_stitch.tcl $(TOP_COMMON)

$(TOP)/5_1_scan_stitch.odb: $(TOP)/5_1_scan_stitch.inputs
	$(call top_env,$(TOP_SCAN_SETTINGS)) $(TOP_LAYPNR) -log $(TOP)/logs/5_1_scan_stitch.log flow/top_scan_stitch.tcl > /dev/null
	grep -E "^(Chain|Scan enable)" $(TOP)/logs/5_1_scan_stitch.log

$(TOP)/6_detail_place.inputs: $(TOP)/5_1_scan_stitch.odb FORCE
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
	    TOP_M8_RESISTANCE=$(TOP_M8_RESISTANCE) TOP_M9_RESISTANCE=$(TOP_M9_RESISTANCE) TOP_PART_POWER_MW=$(TOP_PART_POWER_MW) \
	    $(TOP_LAYPNR) -log $(TOP)/logs/6_detail_place.ir.log flow/top_ir.tcl > /dev/null
	cat $@

# Clock trees, global and detailed route, ECO: slow and fast corners in one session, each stage's
# summary lines (STAGE) taken from its log
TOP_PART_LIBS = $(foreach corner,slow typical fast,$(subst _slow.lib,_$(corner).lib,$(TOP_PART_LIB)))
TOP_PART_INSERTIONS = $(foreach corner,slow fast,$(subst _slow.lib,_$(corner).insertion,$(TOP_PART_LIB)))
TOP_TREE_RUN = $(call top_env,$(1)) TOP_CORNERS='$(TOP_TREE_CORNERS)' $(TOP_LAYPNR) -log $(TOP)/logs/$(2).log flow/top_$(3).tcl \
    > /dev/null; status=$$?; grep -E "^(STAGE|ECO|CLOCK|Clocked)" $(TOP)/logs/$(2).log; exit $$status

$(TOP)/7_cts.inputs: $(TOP)/6_detail_place.odb FORCE
	@$(STAMP) $@ $(call settings,$(TOP_CTS_SETTINGS)) -- $< flow/top_cts.tcl flow/scan_order.tcl $(TOP_COMMON) \
	    $(TOP_PART_LIBS) $(TOP_SDC_FUNC) $(SDC_SHARED)

$(TOP)/7_cts.odb: $(TOP)/7_cts.inputs
	TOP_CLOCK_REPORT=$(TOP)/reports/7_cts.clocks.rpt $(call TOP_TREE_RUN,$(TOP_CTS_SETTINGS),7_cts,cts)

$(TOP)/8_global_route.inputs: $(TOP)/7_cts.odb FORCE
	@$(STAMP) $@ $(call settings,$(TOP_ROUTE_SETTINGS)) -- $< flow/top_global_route.tcl $(TOP_COMMON) \
	    $(TOP_PART_LIBS) $(TOP_PART_INSERTIONS) $(TOP_SDC_FUNC) $(SDC_SHARED)

$(TOP)/8_global_route.odb: $(TOP)/8_global_route.inputs
	TOP_CONGESTION_REPORT=$(TOP)/reports/8_congestion.rpt \
	    $(call TOP_TREE_RUN,$(TOP_ROUTE_SETTINGS),8_global_route,global_route)

$(TOP)/9_detail_route.inputs: $(TOP)/8_global_route.odb FORCE
	@$(STAMP) $@ $(call settings,$(TOP_ROUTE_SETTINGS)) -- $< flow/top_detail_route.tcl $(TOP_COMMON) \
	    $(TOP_PART_LIBS) $(TOP_SDC_FUNC) $(SDC_SHARED)

$(TOP)/9_detail_route.odb $(TOP)/9_detail_route.def &: $(TOP)/9_detail_route.inputs
	TOP_ROUTE_DRC_REPORT=$(TOP)/reports/9_detail_route.drc.rpt \
	    $(call TOP_TREE_RUN,$(TOP_ROUTE_SETTINGS),9_detail_route,detail_route)

$(TOP)/10_eco.inputs: $(TOP)/9_detail_route.odb FORCE
	@$(STAMP) $@ $(call settings,$(TOP_ECO_SETTINGS)) -- $< flow/top_eco.tcl flow/top_eco_repair.tcl $(TOP_COMMON) \
	    $(TOP_PART_LIBS) $(TOP_PART_INSERTIONS) $(TOP_SDC_FUNC) $(SDC_SHARED)

# The clock pins are balanced with both corners loaded. Repair then runs one corner a session, as sign-off
# times, in the order of TOP_ECO_STEPS (STEP:CORNER), each step on the last one's database, and a report
# at each corner follows.
TOP_ECO_RUN = $(call top_env,$(TOP_ECO_SETTINGS)) TOP_ECO_DRC_REPORT=$(TOP)/reports/10_eco.drc.rpt TOP_CORNERS="$(2)" \
    TOP_ECO_STEP=$(1) TOP_ECO_INPUT=$(3) TOP_ECO_OUTPUT=$(4).odb $(TOP_LAYPNR) -log $(TOP)/logs/$$(basename $(4)).log \
    flow/top_eco$(5).tcl > /dev/null || { grep -E "^(ECO|BALANCE)|rror" $(TOP)/logs/$$(basename $(4)).log; exit 1; }; \
    grep -E "^(ECO|BALANCE)" $(TOP)/logs/$$(basename $(4)).log

$(TOP)/10_eco.odb: $(TOP)/10_eco.inputs
	$(call TOP_ECO_RUN,balance,slow fast,$(TOP)/9_detail_route.odb,$(TOP)/10_eco.balance)
	input=$(TOP)/10_eco.balance.odb; index=0; \
	for step in $(TOP_ECO_STEPS); do \
	    index=$$((index + 1)); output=$(TOP)/10_eco.$$index.$${step%%:*}_$${step##*:}; \
	    $(call TOP_ECO_RUN,$${step%%:*},$${step##*:},$$input,$$output,_repair); \
	    input=$$output.odb; \
	done; cp $$input $@
	$(call TOP_ECO_RUN,report,slow,$@,$(TOP)/10_eco.report_slow,_repair)
	$(call TOP_ECO_RUN,report,fast,$@,$(TOP)/10_eco.report_fast,_repair)

# Finishing: fill, final database, DEF and netlist
$(TOP)/11_final.inputs: $(TOP)/10_eco.odb FORCE
	@$(STAMP) $@ $(call settings,$(TOP_FINISH_SETTINGS)) -- $< flow/top_finish.tcl $(TOP_COMMON) \
	    $(TOP_PART_LIBS) $(TOP_SDC_FUNC) $(SDC_SHARED)

$(TOP)/11_final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/11_final.inputs
	$(call top_env,$(TOP_FINISH_SETTINGS)) $(TOP_LAYPNR) -log $(TOP)/logs/11_final.log flow/top_finish.tcl > /dev/null

# GDS: KLayout streams the DEF with the cells' and the partition's layouts. The platform ships no layout
# of its fake memories, here and inside the partition, which stay empty cells (TOP_GDS_EMPTY_CELLS); every
# other cell must find its layout, or the merge stops.
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/$(TOP_MEMORY).lef $(TOP_PART_LEF)
TOP_GDS_INPUTS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_PART_GDS)

$(TOP)/final.gds.inputs: $(TOP)/final.def FORCE
	@$(STAMP) $@ TOP_GDS_EMPTY_CELLS='$(TOP_GDS_EMPTY_CELLS)' -- $< $(TOP_LEFS) $(TOP_GDS_INPUTS)

# Merge the GDS of a top-level results folder's final.def into $@; the ECO level merges its own the same way
define top_gds_merge
	mkdir -p $(1)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(1)/objects/$(TOP_DESIGN).lyt --reference-dir $(1) --lef-files $(TOP_LEFS)
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY_CELLS)' klayout -zz -rd design_name=$(TOP_DESIGN) -rd in_def=$(1)/final.def \
	    -rd in_files="$(TOP_GDS_INPUTS)" -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	    -rd tech_file=$(1)/objects/$(TOP_DESIGN).lyt -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/final.gds.log 2>&1 \
	    || (grep -E "ERROR" $(1)/logs/final.gds.log; rm -f $@; exit 1)
	grep -E "WARNING|ERROR|All LEF cells" $(1)/logs/final.gds.log || true
endef

$(TOP)/final.gds: $(TOP)/final.gds.inputs
	$(call top_gds_merge,$(TOP))

# Hand-off views: the GDS and netlist, and for each corner the Liberty of the top as a block,
# each in a session of its own; the SDC and LEF come with the slow corner
$(TOP)/views/$(TOP_DESIGN).gds: $(TOP)/final.gds
	mkdir -p $(TOP)/views
	cp $< $@

$(TOP)/views/$(TOP_DESIGN).v: $(TOP)/final.v
	mkdir -p $(TOP)/views
	cp $< $@

$(TOP)/views/$(TOP_DESIGN)_%.lib: $(TOP)/11_final.odb $(TOP)/final.spef flow/top_views.tcl flow/liberty_margin.py $(TOP_COMMON) \
    $(TOP_SDC_FUNC) $(SDC_SHARED)
	mkdir -p $(TOP)/views
	TOP_VIEWS=$(TOP)/views TOP_VIEWS_SPEF=$(TOP)/final.spef TOP_CORNERS=$* $(TOP_LAYPNR) -log $(TOP)/logs/12_views.$*.log flow/top_views.tcl > /dev/null
	python3 flow/liberty_margin.py $@ $@.margin --margin-ps $(TOP_VIEW_SETUP_MARGIN) || { rm -f $@ $@.margin; exit 1; }
	mv $@.margin $@

# Constraints of each mode as laypnr resolves them on the final database, driving cells included
$(TOP)/views/$(TOP_DESIGN).%.sdc: $(TOP)/11_final.odb flow/mode_sdc.tcl $(TOP_COMMON) constraints/tracker_top.%.sdc $(SDC_SHARED)
	mkdir -p $(TOP)/views
	MODE_LEVEL=top MODE_SDC=constraints/tracker_top.$*.sdc MODE_OUT=$@ \
	    $(TOP_LAYPNR) -log $(TOP)/logs/12_sdc.$*.log flow/mode_sdc.tcl > /dev/null

# Whole sign-off of the top, into build/signoff/tracker_top
signoff-top: top macro-views designs handoff-views-tracker_top
	signoff run -j 5 --record signoff/tracker_top.toml
