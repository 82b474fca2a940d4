# Top flow settings

TOP_DESIGN := tracker_top
TOP_MEMORY := fakeram_256x64
TOP_PARTITION := tracker_part

# Inputs: the top netlist and the partition's abstract views
TOP_NETLIST ?= build/tracker_top/1_synth.v
TOP_PART_LEF ?= build/tracker_part/views/tracker_part.lef
TOP_PART_LIB ?= build/tracker_part/views/tracker_part_slow.lib
TOP_SDC_FUNC := constraints/tracker_top.func.sdc
TOP_SDC_SHIFT := constraints/tracker_top.shift.sdc

# Floorplan (flow/README_top.rst derives the outline)
TOP_SITE := asap7sc7p5t
TOP_CORE_MARGIN := 2.16
TOP_WEST_GAP := 5.4
TOP_PARTITIONS := u_part0 u_part1 u_part2 u_part3
TOP_PARTITION_ORIENTS := R0 MX R0 MX
TOP_CHANNEL := 10.0
TOP_CHANNEL_MAX := 12.0
TOP_SPINE_WIDTH := 35.0
TOP_GUIDE_WIDTH := 10.0
TOP_PARTITION_REGISTERS := u_collector.partial12 u_collector.partial13
TOP_MACRO_CHANNEL := 5.0
TOP_MACRO_HALO_X := 1.08
TOP_MACRO_HALO_Y := 1.08
TOP_ROW_MIN_WIDTH := 2.0
TOP_TAP_CELL := TAPCELL_ASAP7_75t_R
TOP_TAP_DISTANCE := 20

# Pins
TOP_PIN_LAYER_HORIZONTAL := M4
TOP_PIN_LAYER_VERTICAL := M5
TOP_WEST_PREFIXES := obs tap
TOP_MIDDLE_PINS := clk_core hclk core_rst_n hresetn scan_en
TOP_BUS_PINS := ahb_*
TOP_MIDDLE_PIN_SPAN := 24

# Power grid (flow/README_top.rst derives the straps)
TOP_PDN_M5_WIDTH := 0.12
TOP_PDN_M5_SPACING := 0.072
TOP_PDN_M5_PITCH := 12.96
TOP_PDN_M6_WIDTH := 0.288
TOP_PDN_M6_SPACING := 0.096
TOP_PDN_M6_PITCH := 8.64
TOP_PDN_M7_WIDTH := 0.544
TOP_PDN_M7_PITCH := 5.0
TOP_PDN_M8_WIDTH := 1.8
TOP_PDN_M8_PITCH := 6.0
TOP_PDN_M9_WIDTH := 1.8
TOP_PDN_M9_PITCH := 6.0
TOP_PDN_OFFSET := 2.0
TOP_PDN_M5_EAST_INSET := 0.5
TOP_PDN_M5_ROW_INSET := 0.2
TOP_PDN_M6_M7_CUT_PITCH := 0.078
TOP_PDN_M8_M9_CUT_PITCH := 0.114
TOP_PDN_MACRO_M5_PITCH := 2.16
TOP_PDN_MACRO_M5_OFFSET := 0.5
TOP_PDN_MACRO_HALO := 0.5 0.5 0.5 0.5
TOP_M8_RESISTANCE := 8.4e-3
TOP_M9_RESISTANCE := 8.9e-3
TOP_IR_INPUT_ACTIVITY := 0.2
# Power of each partition in the flow's drop analysis: the partition's sign-off figure at the workload
TOP_PART_POWER_MW := 34.2

# Bumps
TOP_BUMP_PITCH := 50.0
TOP_BUMP_PAD := 16.0

# Placement
TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7
TOP_PLACE_DENSITY := 0.55
TOP_DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*

# Scan: chains of the top's own flops by clock, and the most loads on the scan enable port
TOP_SCAN_CHAINS := clk_core:32-37 hclk:38-39
TOP_SCAN_FIRST_STAGE := *.meta*
TOP_SCAN_ENABLE_FANOUT := 24

# Clock trees and repair, slow and fast corners
TOP_TREE_CORNERS := slow fast
TOP_CTS_WIRE_LAYER := M5
TOP_CTS_BUFFER := BUFx12_ASAP7_75t_L
TOP_CTS_MAX_SKEW := 30
TOP_SETUP_MARGIN := 10
TOP_HOLD_CELLS := HB*_ASAP7_75t_R

# Routing: clock nets keep to M4 and above, whose resistance the tree was built for
TOP_MIN_CLOCK_LAYER := M4
TOP_ROUTING_ADJUSTMENT := 0.25

# ECO on the routed design
# Balance of the partitions' clock pins. The time from a pin to the mean arrival at the partition's registers
# comes from the partition's view stage (tracker_part_CORNER.insertion next to each Liberty view).
TOP_PARTITION_CLOCK_PIN := clk_core
TOP_PARTITION_BALANCE_STEP := 10
TOP_ECO_ROUNDS := 3
# Delays at the slow and the fast corner of one balancing clock buffer in front of a partition's clock pin, and
# of a small one, as the routed top measured them. The small one costs as much at the slow corner but less
# at the fast one, so together they move the two corners apart.
TOP_ECO_CLOCK_BUFFER_DELAY := 22.2 13.3
TOP_ECO_CLOCK_FINE_BUFFER := BUFx4f_ASAP7_75t_L
TOP_ECO_CLOCK_FINE_DELAY := 20.8 11.3
# Cells that the ECO tries for each balancing buffer: every size, in each threshold voltage
TOP_ECO_CLOCK_TRIM_CELLS := $(foreach vt,R L SL,$(foreach size,x4f x6f x8 x10 x12 x12f x16f x24,BUF$(size)_ASAP7_75t_$(vt)))
# Repair steps after the balance, one corner a session (STEP:CORNER): hold at the fast corner, setup at the
# slow one, hold at the fast one again, then hold and slew at the slow one, where slew binds
TOP_ECO_STEPS := hold:fast setup:slow hold:fast hold:slow
TOP_ECO_SETUP_MARGIN := 5
TOP_ECO_HOLD_MARGIN := 5
# Hold margin added at the partitions' pins alone, as clock uncertainty on their clock pins. On release 1.1's
# layouts, hold through the partition's view stood within 0.1 ps of flat timing at the pins that the top's
# registers drive, and up to 3.6 ps above it at the scan inputs (functional mode, fast corner).
TOP_PARTITION_HOLD_MARGIN := 4

# Finishing and views
TOP_FILL_CELLS := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
TOP_PART_GDS ?= build/tracker_part/final.gds
TOP_GDS_EMPTY_CELLS := fake.*
TOP_VIEW_CORNERS := slow typical fast

include tools/flow_top.mk

.PHONY: top-bumps top-bump-sources top-picture top-route-picture top-channels test-top-channels

# Bumps over the whole die, on the M9 straps of the power grid
top-bumps: $(TOP)/bumps.csv

$(TOP)/bumps.csv: $(TOP)/4_power_grid.def flow/bumps.py flow/bump_sources.py signoff/tracker_top.toml
	python3 flow/bumps.py $< $(TOP)/bumps --pitch $(TOP_BUMP_PITCH) --pad $(TOP_BUMP_PAD)
	python3 flow/bump_sources.py $(TOP)/bumps.toml signoff/tracker_top.toml

# Write the bumps' feed points into the sign-off configuration, once the grid has changed
top-bump-sources: $(TOP)/4_power_grid.def flow/bumps.py
	python3 flow/bumps.py $< $(TOP)/bumps --pitch $(TOP_BUMP_PITCH) --pad $(TOP_BUMP_PAD)
	python3 flow/bump_sources.py $(TOP)/bumps.toml signoff/tracker_top.toml $(if $(BUMP_SOURCES_WRITE),--write)

# Picture of the placed top
top-picture: $(TOP)/6_detail_place.png

$(TOP)/6_detail_place.png: $(TOP)/6_detail_place.def flow/top_picture.tcl flow/picture_blocks.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    TOP_MEMORY=$(TOP_MEMORY) TOP_PART_LEF=$(TOP_PART_LEF) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/top_picture.tcl > $(TOP)/logs/picture.log 2>&1

# Picture of the routed top
top-route-picture: $(TOP)/final.png

$(TOP)/final.png: $(TOP)/final.def flow/top_picture.tcl flow/picture_blocks.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    TOP_MEMORY=$(TOP_MEMORY) TOP_PART_LEF=$(TOP_PART_LEF) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/top_picture.tcl > $(TOP)/logs/final_picture.log 2>&1

# Guard band on the setup checks of the top's Liberty view. Compared port by port with flat timing on
# parasitics extracted as sign-off extracts them, the view's setup slack at the partitions' observation inputs
# was up to 1.9 ps (SS) and 1.6 ps (FF) above the flat run's, from the slew tables of the partition's view
# inside the top's. Hold checks and delay arcs get no band, since a slower view would hide hold misses.
TOP_VIEW_SETUP_MARGIN := 3

# The routed top's parasitics, for its views and the hand-off's one SPEF
$(TOP)/final.spef: $(TOP)/final.def $(TOP_PART_LEF) flow/extract.tcl
	$(call EXTRACT_LEVEL,$(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef $(TOP_PART_LEF),$(TOP)/logs/11_extract.log)

$(TOP)/views/$(TOP_DESIGN).spef: $(TOP)/final.spef
	mkdir -p $(@D)
	cp $< $@

# Channels between the partitions, and the check's own test
top-channels: $(TOP)/6_detail_place.def flow/check_channels.py
	python3 flow/check_channels.py $< $(TOP_PART_LEF) --master $(TOP_PARTITION) --max $(TOP_CHANNEL_MAX)

test-top-channels:
	tests/channels/run.sh
