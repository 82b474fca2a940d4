# Partition flow settings

DESIGN := tracker_part
export MEMORIES := fakeregfile_64x64 fakeram7_64x256
export NUM_CORES := 8
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLACE_SITE := asap7sc7p5t

# Synthesis
LANES ?= $(shell sed -n 's/^`define TRACKER_LANES *//p' rtl/tracker_config.vh)
PART_SOURCES ?= $(SOURCE_RTL)

# Floorplan
export CORE_UTILIZATION := 54
export CORE_ASPECT_RATIO := 1.5
# Core width (um) and rows of the outline frozen at RTL freeze, which later RTL keeps (specification, "RTL
# freeze and outlines")
export CORE_FROZEN := 98.280 546
export CORE_MARGIN := 1.08
export ACCUMULATOR_MACRO := fakeregfile_64x64
export TAP_MACRO := fakeram7_64x256
export MACRO_CHANNEL := 5.0
export MACRO_ROW_GAP := 5.0
export MACRO_HALO_X := 2.7
export MACRO_HALO_Y := 1.08
export ROW_MIN_WIDTH := 14
export WEST_PINS := obs_* tap_*
export EAST_PINS := stokes_* jones_* cfg_*
export MIDDLE_PINS := clk_core rst_n scan_*
export MIDDLE_PIN_SPAN := 12
export PIN_LAYERS_HORIZONTAL := M4
export PIN_LAYERS_VERTICAL := M5
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 20

# Power grid (flow/README.rst derives the straps)
export PDN_M5_WIDTH := 0.12
export PDN_M5_SPACING := 0.072
export PDN_M5_PITCH := 10.8
export PDN_M5_OFFSET := 2.0
export PDN_M5_EAST_INSET := 0.5
export PDN_M6_WIDTH := 0.288
export PDN_M6_SPACING := 0.096
export PDN_M6_PITCH := 6.48
export PDN_M6_OFFSET := 2.0
export PDN_MACRO_M5_PITCH := 2.16
export PDN_MACRO_M5_OFFSET := 0.5
export PDN_MACRO_HALO := 0.5 0.5 0.5 0.5
# The pair above the accumulator memories starts just past their halo, where the core's M5 straps begin;
# at 0.6 um the VSS strap touched the halo and was left out
export PDN_MEMORY_ROW_GAP := 0.8

# Scan
export SCAN_ENABLE_PORT := scan_en
export SCAN_CHAINS := 8

# Placement
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6
export PLACE_DENSITY := 0.62
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*

# Clock tree (from here on, each session loads the slow and the fast corner)
ROUTE_CORNERS := SS FF
export ROOT_CLOCK_GATE := u_root_gate.u_icg
export CLOCK_PORT := clk_core
export ROOT_CLOCK_GATE_GAP := 1.0
export CTS_WIRE_LAYER := M5
export CTS_BUFFER := BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW := 30
# Registers clocked ahead of the tree at the slow corner: those within five cells of these ports, the spacing
# counter that obs_valid reaches through more, and the window registers (flow/README.rst, "Clock tree")
export EARLY_CLOCK_PORTS := obs_* jones_* cfg_* rst_n
export EARLY_CLOCK_LEVELS := 5
export EARLY_CLOCK_REGISTERS := spacing*
export EARLY_CLOCK_OFFSET := -45
export WINDOW_CLOCK_REGISTERS := window0* window1*
export WINDOW_CLOCK_OFFSET := -35
# Hold margin of the ECO on the routed partition: flat timing of the top read hold inside two copies
# 9.6 ps worse than the partition alone on the rebuilt layouts, so the ECO leaves 14 ps
export ECO_HOLD_MARGIN := 14
# Repair steps of the ECO, one corner a session (STEP:CORNER): hold at FF and SS, setup and the SLVT
# recovery at SS, hold at FF again
ECO_STEPS := hold:FF hold:SS setup:SS hold:FF
export ECO_SETUP_MARGIN := 5
# Setup slack that every path through a swapped cell keeps when the ECO gives SLVT cells back for LVT (the
# worst slack where that is lower); empty swaps none
export ECO_VT_RECOVER_MARGIN := 20

# Routing (flow/README.rst gives the reason for the M5 capacity)
export ROUTING_LAYER_ADJUSTMENTS := M2-M4 0.25 M5 0.15 M6 0.25
export DETAIL_ROUTE_TIME_LIMIT := 3600

# Finishing
export FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
GDS_ALLOW_EMPTY := fake.*

# GDS merge, picture and sign-off of the routed partition
PART_DIR := build/$(DESIGN)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MEMORIES),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PICTURE_RESOLUTION := 0.05

.PHONY: gds picture signoff-part

gds: $(PART_DIR)/final.gds

# The memories have no layout of their own and stay empty cells in the GDS
$(PART_DIR)/final.gds: $(PART_DIR)/final.def flow/gds_tech.py
	python3 flow/gds_tech.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(PART_DIR)/gds.lyt $(GDS_LEFS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd tech_file=$(PART_DIR)/gds.lyt \
	    -rd out_file=$(@:.gds=.partial.gds) -r $(FLOW_HOME)/util/def2stream.py > $(PART_DIR)/logs/13_gds.log 2>&1 \
	    || (tail -20 $(PART_DIR)/logs/13_gds.log; rm -f $(@:.gds=.partial.gds); exit 1)
	mv $(@:.gds=.partial.gds) $@
	grep -E "ERROR|WARNING" $(PART_DIR)/logs/13_gds.log || true

picture: $(PART_DIR)/final.png

$(PART_DIR)/final.png: $(PART_DIR)/final.def flow/picture.tcl flow/picture_blocks.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(NUM_CORES) -no_init -exit flow/picture.tcl > $(PART_DIR)/logs/picture.log 2>&1

# A routed level's parasitics from its DEF, extracted by OpenROAD as sign-off extracts them (flow/extract.tcl),
# with the macros' LEFs ($(1)) and a log ($(2)). The views of every corner are timed on them, and the hand-off
# carries them as the level's one SPEF for all corners, since the kit's rules hold one process corner.
EXTRACT_LEVEL = EXTRACT_LEFS="$(1)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ openroad -threads $(NUM_CORES) -no_init -exit \
    flow/extract.tcl > $(2) 2>&1 || (tail -5 $(2); rm -f $@; exit 1)

$(PART_DIR)/final.spef: $(PART_DIR)/final.def flow/extract.tcl
	$(call EXTRACT_LEVEL,$(foreach macro,$(MEMORIES),$(PLATFORM_DIR)/lef/$(macro).lef),$(PART_DIR)/logs/12_extract.log)

$(PART_DIR)/views/$(DESIGN).spef: $(PART_DIR)/final.spef
	mkdir -p $(@D)
	cp $< $@

signoff-part: macro-views designs handoff-views-tracker_part
	signoff run -j 4 --record signoff/tracker_part.toml
