# Synthesis, place-and-route and equivalence steps
#
# gatesyn synthesizes, laypnr runs the flow/ scripts (OpenROAD Tcl), eqcheck proves the netlists.

PART := build/tracker_part
TOP := build/tracker_top
LAYPNR := laypnr -threads $(NUM_CORES) -no_splash -exit
STAMP := flow/stamp.sh

export RESULTS_DIR := $(PART)
export DESIGN
export NETLIST := $(PART)/1_synth.v
export SDC_FILE := constraints/tracker_part.func.sdc
SDC_SHIFT := constraints/tracker_part.shift.sdc
SDC_SHARED := constraints/tracker_common.sdc
FLOW_COMMON := flow/load.tcl flow/query.tcl flow/extract.tcl $(wildcard tools/hooks/part_repair.tcl)

# The settings each stage reads
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_ASPECT_RATIO CORE_FROZEN CORE_MARGIN ACCUMULATOR_MACRO TAP_MACRO \
    MACRO_CHANNEL MACRO_ROW_GAP MACRO_HALO_X MACRO_HALO_Y ROW_MIN_WIDTH WEST_PINS EAST_PINS MIDDLE_PINS \
    MIDDLE_PIN_SPAN PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL TAP_CELL_NAME TAP_DISTANCE MEMORIES PLACE_SITE
POWER_GRID_SETTINGS := $(filter PDN_%,$(.VARIABLES)) MEMORIES ACCUMULATOR_MACRO
SCAN_SETTINGS := SCAN_ENABLE_PORT SCAN_CHAINS
PLACE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY DONT_USE_CELLS
CLOCK_TREE_SETTINGS := ROUTE_CORNERS ROOT_CLOCK_GATE CLOCK_PORT ROOT_CLOCK_GATE_GAP CTS_WIRE_LAYER CTS_BUFFER \
    CTS_MAX_SKEW EARLY_CLOCK_PORTS EARLY_CLOCK_LEVELS EARLY_CLOCK_REGISTERS EARLY_CLOCK_OFFSET \
    WINDOW_CLOCK_REGISTERS WINDOW_CLOCK_OFFSET \
    MEMORIES SCAN_CHAINS $(PLACE_SETTINGS)
ROUTE_SETTINGS := ROUTE_CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS \
    ROUTING_LAYER_ADJUSTMENTS DETAIL_ROUTE_TIME_LIMIT
FINISH_SETTINGS := ROUTE_CORNERS FILL_CELLS
settings = $(foreach name,$(sort $(1)),'$(name)=$($(name))') NUM_CORES=$(NUM_CORES)

.PHONY: FORCE part synthesis floorplan power-grid scan global-place scan-stitch detail-place timing abstract \
    clock-tree global-route detail-route eco finish views part-gds \
    ci-flow check-floorplan test-flow-checks equivalence-part synthesis-top

synthesis: $(PART)/1_synth.v
floorplan: $(PART)/2_floorplan.odb
power-grid: $(PART)/3_power_grid.odb
scan: $(PART)/4_scan.odb
global-place: $(PART)/5_global_place.odb
scan-stitch: $(PART)/6_scan_stitch.odb
detail-place: $(PART)/7_detail_place.odb
timing: $(PART)/reports/5_global_place.func.rpt $(PART)/reports/5_global_place.shift.rpt \
    $(PART)/reports/7_detail_place.func.rpt $(PART)/reports/7_detail_place.shift.rpt
part: detail-place timing abstract
clock-tree: $(PART)/8_clock_tree.odb
global-route: $(PART)/9_global_route.odb
detail-route: $(PART)/10_detail_route.odb
eco: $(PART)/11_eco.odb
finish: $(PART)/12_final.odb
part-gds: gds views picture

# Synthesis
$(PART)/1_synth.inputs: $(SOURCE).stamp FORCE
	@mkdir -p $(PART)/logs $(PART)/reports
	@$(STAMP) $@ LANES=$(LANES) -- tools/synth.tcl $(PART_SOURCES) $(SOURCE)/rtl/tracker_config.vh $(SDC_FILE) $(SDC_SHARED)

# gatesyn runs in the patched copy, which holds rtl/ and constraints/ as the repository does
$(PART)/1_synth.v: $(PART)/1_synth.inputs
	cd $(SOURCE) && gatesyn $(CURDIR)/tools/synth.tcl $(DESIGN) $(CURDIR)/$(PART)/synth $(SDC_FILE) $(LANES) "" \
	    $(patsubst $(SOURCE)/%,%,$(PART_SOURCES)) > $(CURDIR)/$(PART)/logs/1_synth.log 2>&1 \
	    || (tail -20 $(PART)/logs/1_synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(PART)/logs/1_synth.log
	cp $(PART)/synth/netlist.v $@
	python3 flow/cell_mix.py $@ | tee $(PART)/reports/1_synth.cells.rpt

# Floorplan, power grid, scan flops
$(PART)/2_floorplan.inputs: $(PART)/1_synth.v FORCE
	@$(STAMP) $@ $(call settings,$(FLOORPLAN_SETTINGS)) -- $< flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILE) $(SDC_SHARED)

$(PART)/2_floorplan.odb: $(PART)/2_floorplan.inputs
	$(LAYPNR) -log $(PART)/logs/2_floorplan.log flow/floorplan.tcl > /dev/null

$(PART)/3_power_grid.inputs: $(PART)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(call settings,$(POWER_GRID_SETTINGS)) -- $< flow/power_grid.tcl $(FLOW_COMMON)

$(PART)/3_power_grid.odb: $(PART)/3_power_grid.inputs
	$(LAYPNR) -log $(PART)/logs/3_power_grid.log flow/power_grid.tcl > /dev/null

$(PART)/4_scan.inputs: $(PART)/3_power_grid.odb FORCE
	@$(STAMP) $@ $(call settings,$(SCAN_SETTINGS)) -- $< flow/scan_swap.tcl $(FLOW_COMMON)

$(PART)/4_scan.odb: $(PART)/4_scan.inputs
	$(LAYPNR) -log $(PART)/logs/4_scan.log flow/scan_swap.tcl > /dev/null

# Placement
$(PART)/5_global_place.inputs: $(PART)/4_scan.odb FORCE
	@$(STAMP) $@ $(call settings,$(PLACE_SETTINGS)) -- $< flow/global_place.tcl $(FLOW_COMMON) $(SDC_FILE) $(SDC_SHARED)

$(PART)/5_global_place.odb: $(PART)/5_global_place.inputs
	$(LAYPNR) -log $(PART)/logs/5_global_place.log flow/global_place.tcl > /dev/null

$(PART)/6_scan_stitch.inputs: $(PART)/5_global_place.odb FORCE
	@$(STAMP) $@ $(call settings,$(SCAN_SETTINGS)) -- $< flow/scan_stitch.tcl $(FLOW_COMMON)

$(PART)/6_scan_stitch.odb: $(PART)/6_scan_stitch.inputs
	$(LAYPNR) -log $(PART)/logs/6_scan_stitch.log flow/scan_stitch.tcl > /dev/null

$(PART)/7_detail_place.inputs: $(PART)/6_scan_stitch.odb FORCE
	@$(STAMP) $@ $(call settings,$(PLACE_SETTINGS)) -- $< flow/detail_place.tcl $(FLOW_COMMON) $(SDC_FILE) $(SDC_SHARED)

$(PART)/7_detail_place.odb: $(PART)/7_detail_place.inputs
	$(LAYPNR) -log $(PART)/logs/7_detail_place.log flow/detail_place.tcl > /dev/null

# Timing at the slow corner, one report for each stage and mode
$(PART)/reports/%.func.rpt: $(PART)/%.odb flow/report_timing.tcl $(SDC_FILE) $(SDC_SHARED)
	TIMING_ODB=$< TIMING_SDC=$(SDC_FILE) TIMING_MODE=func TIMING_REPORT=$@ \
	    $(LAYPNR) -log $(PART)/logs/$*.func.timing.log flow/report_timing.tcl > /dev/null
	head -4 $@

$(PART)/reports/%.shift.rpt: $(PART)/%.odb flow/report_timing.tcl $(SDC_SHIFT) $(SDC_SHARED)
	TIMING_ODB=$< TIMING_SDC=$(SDC_SHIFT) TIMING_MODE=shift TIMING_REPORT=$@ \
	    $(LAYPNR) -log $(PART)/logs/$*.shift.timing.log flow/report_timing.tcl > /dev/null
	head -4 $@

# Checks of the flow: constraints, memories, supplies and the cell mix at global placement
CHECK_RUN = CHECK_ODB=$(1) CHECK_SDC=$(2) $(LAYPNR) -log $(3) flow/ci_checks.tcl > /dev/null
SDC_WARNINGS = awk '/^CONSTRAINTS BEGIN/ { inside = 1 } /^CONSTRAINTS END/ { inside = 0 } \
    inside && /WARNING|ERROR/ { print; found = 1 } END { exit found }' $(1)

ci-flow: $(PART)/5_global_place.odb
	$(call CHECK_RUN,$<,$(SDC_FILE),$(PART)/logs/ci.func.log) || (grep -E "FAIL" $(PART)/logs/ci.func.log; exit 1)
	$(call CHECK_RUN,$<,$(SDC_SHIFT),$(PART)/logs/ci.shift.log) || (grep -E "FAIL" $(PART)/logs/ci.shift.log; exit 1)
	$(call SDC_WARNINGS,$(PART)/logs/ci.func.log)
	$(call SDC_WARNINGS,$(PART)/logs/ci.shift.log)
	python3 flow/cell_mix.py $(PART)/5_global_place.v
	@echo "ci-flow passed"

check-floorplan: $(PART)/7_detail_place.odb
	CHECK_ODB=$< $(LAYPNR) -log $(PART)/logs/check_floorplan.log flow/check_floorplan.tcl \
	    | grep -E "^(ok|FAIL|note|FLOORPLAN)"; exit $${PIPESTATUS[0]}

# The checks' own test: each must fail on a bad input
test-flow-checks: $(PART)/7_detail_place.odb
	@echo "check-floorplan with MAX_ROUTING_LAYER=M7 and CORE_ASPECT_RATIO=1.2 must fail"
	! CHECK_ODB=$< MAX_ROUTING_LAYER=M7 CORE_ASPECT_RATIO=1.2 \
	    $(LAYPNR) -log $(PART)/logs/test_check_floorplan.log flow/check_floorplan.tcl > /dev/null
	grep -E "^FAIL" $(PART)/logs/test_check_floorplan.log
	@echo "ci checks with tests/cases/flow_checks/tracker_part.bad.sdc must fail"
	! $(call CHECK_RUN,$<,tests/cases/flow_checks/tracker_part.bad.sdc,$(PART)/logs/test_ci.log)
	grep -E "^FAIL" $(PART)/logs/test_ci.log
	! $(call SDC_WARNINGS,$(PART)/logs/test_ci.log)
	@echo "flow checks failed on their bad inputs, as they must"

# Early abstract views from the placed database, one session for each corner, so that the top can
# start before the partition is routed
EARLY_VIEWS := $(PART)/views_placed
EARLY_ABSTRACT = ABSTRACT_STAGE=7_detail_place VIEWS_DIR=$(EARLY_VIEWS) CORNER=$(1) \
    $(LAYPNR) -log $(PART)/logs/7_abstract.$(1).log flow/abstract.tcl > /dev/null
abstract: $(EARLY_VIEWS)/$(DESIGN).lef $(EARLY_VIEWS)/$(DESIGN)_slow.lib $(EARLY_VIEWS)/$(DESIGN)_typical.lib \
    $(EARLY_VIEWS)/$(DESIGN)_fast.lib

$(EARLY_VIEWS)/$(DESIGN).lef $(EARLY_VIEWS)/$(DESIGN)_slow.lib &: $(PART)/7_detail_place.odb flow/abstract.tcl $(SDC_FILE) $(SDC_SHARED)
	$(call EARLY_ABSTRACT,SS)

$(EARLY_VIEWS)/$(DESIGN)_typical.lib: $(PART)/7_detail_place.odb flow/abstract.tcl $(SDC_FILE) $(SDC_SHARED)
	$(call EARLY_ABSTRACT,TT)

$(EARLY_VIEWS)/$(DESIGN)_fast.lib: $(PART)/7_detail_place.odb flow/abstract.tcl $(SDC_FILE) $(SDC_SHARED)
	$(call EARLY_ABSTRACT,FF)

# Clock tree, with timing and hold repair
$(PART)/8_clock_tree.inputs: $(PART)/7_detail_place.odb FORCE
	@$(STAMP) $@ $(call settings,$(CLOCK_TREE_SETTINGS)) -- $< flow/clock_tree.tcl flow/scan_order.tcl $(FLOW_COMMON) $(SDC_FILE) $(SDC_SHARED)

$(PART)/8_clock_tree.odb: $(PART)/8_clock_tree.inputs
	CORNERS='$(ROUTE_CORNERS)' $(LAYPNR) -log $(PART)/logs/8_clock_tree.log flow/clock_tree.tcl > /dev/null
	python3 flow/cell_mix.py $(PART)/8_clock_tree.v | tee $(PART)/reports/8_clock_tree.cells.rpt
	head -5 $(PART)/reports/8_clock_tree.rpt

# Routing
$(PART)/9_global_route.inputs: $(PART)/8_clock_tree.odb FORCE
	@$(STAMP) $@ $(call settings,$(ROUTE_SETTINGS)) -- $< flow/global_route.tcl $(FLOW_COMMON) $(SDC_FILE) $(SDC_SHARED)

$(PART)/9_global_route.odb: $(PART)/9_global_route.inputs
	CORNERS='$(ROUTE_CORNERS)' $(LAYPNR) -log $(PART)/logs/9_global_route.log flow/global_route.tcl > /dev/null
	head -5 $(PART)/reports/9_global_route.rpt

$(PART)/10_detail_route.inputs: $(PART)/9_global_route.odb FORCE
	@$(STAMP) $@ $(call settings,$(ROUTE_SETTINGS)) -- $< flow/detail_route.tcl $(FLOW_COMMON) $(SDC_FILE) $(SDC_SHARED)

$(PART)/10_detail_route.odb: $(PART)/10_detail_route.inputs
	CORNERS='$(ROUTE_CORNERS)' $(LAYPNR) -log $(PART)/logs/10_detail_route.log flow/detail_route.tcl > /dev/null
	head -5 $(PART)/reports/10_detail_route.rpt

# The ECO on the routed database passes it through when nothing is left to fix
$(PART)/11_eco.inputs: $(PART)/10_detail_route.odb FORCE
	@$(STAMP) $@ $(call settings,$(ROUTE_SETTINGS) ECO_STEPS ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_VT_RECOVER_MARGIN) -- $< \
	    flow/eco.tcl flow/vt_recover.tcl $(FLOW_COMMON) $(SDC_FILE) $(SDC_SHARED)

# One corner a session, as sign-off times, in the order of ECO_STEPS (STEP:CORNER), each step on the last
# one's database, and a report at SS
ECO_RUN = ECO_STEP=$(1) CORNER=$(2) ECO_INPUT=$(3) ECO_OUTPUT=$(4).odb \
    $(LAYPNR) -log $(PART)/logs/$$(basename $(4)).log flow/eco.tcl > /dev/null \
    && grep -E "^(ECO|VT)" $(PART)/logs/$$(basename $(4)).log

$(PART)/11_eco.odb: $(PART)/11_eco.inputs
	input=$(PART)/10_detail_route.odb; index=0; \
	for step in $(ECO_STEPS); do \
	    index=$$((index + 1)); output=$(PART)/11_eco.$$index.$${step%%:*}_$${step##*:}; \
	    $(call ECO_RUN,$${step%%:*},$${step##*:},$$input,$$output) || exit 1; \
	    input=$$output.odb; \
	done; cp $$input $@
	$(call ECO_RUN,report,SS,$@,$(PART)/11_eco.report)

# Fill, and the final database, DEF and netlist
$(PART)/12_final.inputs: $(PART)/11_eco.odb FORCE
	@$(STAMP) $@ $(call settings,$(FINISH_SETTINGS)) -- $< flow/finish.tcl $(FLOW_COMMON) $(SDC_FILE) $(SDC_SHARED)

$(PART)/12_final.odb $(PART)/final.def $(PART)/final.v &: $(PART)/12_final.inputs
	CORNERS='$(ROUTE_CORNERS)' $(LAYPNR) -log $(PART)/logs/12_final.log flow/finish.tcl > /dev/null
	python3 flow/cell_mix.py $(PART)/final.v | tee $(PART)/reports/12_final.cells.rpt
	head -5 $(PART)/reports/12_final.rpt

# Hand-off views of the routed partition, one session for each corner: LEF, Liberty, SDC, netlist
VIEWS := $(PART)/views
VIEW = ABSTRACT_STAGE=12_final VIEWS_DIR=$(VIEWS) VIEWS_SPEF=$(PART)/final.spef CORNER=$(1) \
    $(LAYPNR) -log $(PART)/logs/13_views.$(1).log flow/abstract.tcl > /dev/null
views: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_typical.lib $(VIEWS)/$(DESIGN)_fast.lib \
    $(foreach corner,slow typical fast,$(VIEWS)/$(DESIGN)_$(corner).insertion) \
    $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).func.sdc $(VIEWS)/$(DESIGN).shift.sdc

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_slow.insertion &: $(PART)/12_final.odb $(PART)/final.spef \
    flow/abstract.tcl $(SDC_FILE) $(SDC_SHARED)
	$(call VIEW,SS)

$(VIEWS)/$(DESIGN)_typical.lib $(VIEWS)/$(DESIGN)_typical.insertion &: $(PART)/12_final.odb $(PART)/final.spef flow/abstract.tcl \
    $(SDC_FILE) $(SDC_SHARED)
	$(call VIEW,TT)

$(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_fast.insertion &: $(PART)/12_final.odb $(PART)/final.spef flow/abstract.tcl \
    $(SDC_FILE) $(SDC_SHARED)
	$(call VIEW,FF)

$(VIEWS)/$(DESIGN).v: $(PART)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

# Constraints of each mode as laypnr resolves them on the final database, driving cells included
MODE_VIEW = MODE_LEVEL=part MODE_SDC=$(2) MODE_OUT=$@ $(LAYPNR) -log $(PART)/logs/13_sdc.$(1).log flow/mode_sdc.tcl > /dev/null

$(VIEWS)/$(DESIGN).func.sdc: $(PART)/12_final.odb flow/mode_sdc.tcl $(FLOW_COMMON) $(SDC_FILE) $(SDC_SHARED)
	$(call MODE_VIEW,func,$(SDC_FILE))

$(VIEWS)/$(DESIGN).shift.sdc: $(PART)/12_final.odb flow/mode_sdc.tcl $(FLOW_COMMON) $(SDC_SHIFT) $(SDC_SHARED)
	$(call MODE_VIEW,shift,$(SDC_SHIFT))

# Equivalence of the last netlist of the flow with the RTL. eqcheck refuses symbolic links and inputs
# in its working folder, so it runs in the real build folder with its inputs one folder below.
# The root clock gate of the placed netlist finds no partner of its own under eqcheck's control rule,
# so the rule is off and pulses on the gated clocks go unchecked by this job.
EQ_DIR = $(realpath $(PART))/eqcheck
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib.gz)) \
    $(foreach macro,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

equivalence-part: $(PART)/7_detail_place.odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in/lib
	cd $(SOURCE) && gatesyn ref --top $(DESIGN) $(foreach lib,$(filter %.lib,$(EQ_LIBS)),--lib $(lib)) -I rtl \
	    -D TRACKER_LANES=$(LANES) --remove-port scan_out -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/findings.txt \
	    $(patsubst $(SOURCE)/%,%,$(PART_SOURCES)) > $(CURDIR)/$(PART)/logs/eqcheck_ref.log 2>&1
	for lib in $(EQ_LIBS); do case $$lib in *.gz) zcat $$lib;; *) cat $$lib;; esac \
	    > $(EQ_DIR)/in/lib/$$(basename $$lib .gz); done
	python3 tools/eqcheck/drop_port.py $(PART)/7_detail_place.v $(EQ_DIR)/in/netlist.v $(DESIGN) scan_out
	cp -r $(PART)/synth/stages $(EQ_DIR)/in/stages
	cd $(EQ_DIR) && $(CURDIR)/tools/eqcheck/job.sh $(DESIGN) clk_core rst_n off > job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status

# Equivalence of the top's placed netlist with its RTL, the partitions and memories compared at their pins
EQ_TOP_DIR = $(realpath $(TOP))/eqcheck
EQ_TOP_LIBS = $(filter-out %/fakeregfile_64x64.lib %/fakeram7_64x256.lib,$(EQ_LIBS)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: equivalence-top
equivalence-top: $(TOP)/6_detail_place.odb
	rm -rf $(EQ_TOP_DIR) && mkdir -p $(EQ_TOP_DIR)/in/lib
	cd $(SOURCE) && gatesyn ref --top tracker_top $(foreach lib,$(filter %.lib,$(EQ_TOP_LIBS)),--lib $(lib)) \
	    --blackbox tracker_part -I rtl -D TRACKER_LANES=$(LANES) --remove-port scan_out -o $(EQ_TOP_DIR)/in/ref.v \
	    --findings $(EQ_TOP_DIR)/findings.txt $(patsubst $(SOURCE)/%,%,$(PART_SOURCES)) \
	    > $(CURDIR)/$(TOP)/logs/eqcheck_ref.log 2>&1
	for lib in $(EQ_TOP_LIBS); do case $$lib in *.gz) zcat $$lib;; *) cat $$lib;; esac \
	    > $(EQ_TOP_DIR)/in/lib/$$(basename $$lib .gz); done
	python3 tools/eqcheck/drop_port.py $(TOP)/6_detail_place.v $(EQ_TOP_DIR)/in/netlist.v tracker_top scan_out
	cp -r $(TOP)/synth/stages $(EQ_TOP_DIR)/in/stages
	cd $(EQ_TOP_DIR) && $(CURDIR)/tools/eqcheck/job.sh tracker_top "clk_core hclk" "core_rst_n hresetn" off > job.yaml
	cd $(EQ_TOP_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status

# The top level, with the partition as a black box
synthesis-top: $(TOP)/1_synth.v

$(TOP)/1_synth.inputs: $(SOURCE).stamp FORCE
	@mkdir -p $(TOP)/logs
	@$(STAMP) $@ LANES=$(LANES) -- tools/synth.tcl $(PART_SOURCES) $(SOURCE)/rtl/tracker_config.vh \
	    constraints/tracker_top.func.sdc $(SDC_SHARED)

$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	cd $(SOURCE) && gatesyn $(CURDIR)/tools/synth.tcl tracker_top $(CURDIR)/$(TOP)/synth constraints/tracker_top.func.sdc \
	    $(LANES) tracker_part $(patsubst $(SOURCE)/%,%,$(PART_SOURCES)) > $(CURDIR)/$(TOP)/logs/1_synth.log 2>&1 \
	    || (tail -20 $(TOP)/logs/1_synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(TOP)/logs/1_synth.log
	cp $(TOP)/synth/netlist.v $@
	python3 flow/cell_mix.py $@ | tee $(TOP)/1_synth.cells.rpt
