# Partition flow settings

DESIGN := tracker_part
export MEMORIES := fakeregfile_64x64 fakeram7_64x256
export NUM_CORES := 8
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLACE_SITE := asap7sc7p5t

# Synthesis
LANES ?= $(shell sed -n 's/^`define TRACKER_LANES *//p' rtl/tracker_config.vh)
PART_SOURCES ?= $(sort $(wildcard rtl/*.v))

# Floorplan
export CORE_UTILIZATION := 54
export CORE_ASPECT_RATIO := 1.5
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
export PDN_M6_WIDTH := 0.288
export PDN_M6_SPACING := 0.096
export PDN_M6_PITCH := 6.48
export PDN_M6_OFFSET := 2.0
export PDN_MACRO_M5_PITCH := 2.16
export PDN_MACRO_M5_OFFSET := 0.5
export PDN_MACRO_HALO := 0.5 0.5 0.5 0.5

# Scan
export SCAN_ENABLE_PORT := scan_en
export SCAN_CHAINS := 8

# Placement
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M6
export PLACE_DENSITY := 0.62
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*
