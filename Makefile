# Polarization tracker

.DEFAULT_GOAL := help
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

-include tools/sim.mk
include tools/checks.mk
include flow/tracker_part.mk
include tools/flow.mk
include flow/tracker_top.mk
include flow/tracker_top_eco1.mk
include tools/eco.mk

.PHONY: help
help:
	@echo "make part: the partition from synthesis to placed database, timing reports and abstract views"
	@echo "make synthesis floorplan power-grid scan global-place scan-stitch detail-place timing abstract"
	@echo "make ci-flow check-floorplan test-flow-checks equivalence-part synthesis-top"
	@echo "make check-mutant-proof: proofs of the partition's mutants that no input reaches"

# Equivalence proofs of the mutants that no input reaches, with controls that must fail
MUTANT_PROOF_JOBS ?= 3

.PHONY: check-mutant-proof
check-mutant-proof:
	python3 checks/mutant_proof/prove.py --jobs $(MUTANT_PROOF_JOBS) --out $(CHECKS_OUT)/mutant_proof

# Reference model
.PHONY: model
model:
	python3 model/test_model.py

# Memory views for power and drop analysis, with the specification's estimates in place of their tables
MACRO_VIEWS := $(foreach macro,fakeregfile_64x64 fakeram7_64x256 fakeram_256x64,build/macros/$(macro).lib)

.PHONY: macro-views
macro-views: $(MACRO_VIEWS)

build/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/macro_power_view.py
	python3 flow/macro_power_view.py $< $@

# Continuous integration
CI_OUT := build/ci
SIGNOFF_CI_CHECKS := lock,design,bench,mutants

.PHONY: ci ci-signoff ci-early ci-top
ci-signoff: macro-views $(ECO1)/design.json
	signoff lock
	$(MAKE) -j 3 ci-signoff-part ci-signoff-top ci-signoff-eco

.PHONY: ci-signoff-part ci-signoff-top ci-signoff-eco
ci-signoff-part:
	signoff run -j $(CI_SIGNOFF_CORES) signoff/tracker_part.toml --only $(SIGNOFF_CI_CHECKS) --out $(CI_OUT)/part

ci-signoff-top:
	signoff run -j $(CI_SIGNOFF_CORES) signoff/tracker_top.toml --only $(SIGNOFF_CI_CHECKS) --out $(CI_OUT)/top

# The rotation lock ECO: the patch applied to a copy, then its configuration's checks
ci-signoff-eco:
	signoff run -j $(CI_SIGNOFF_CORES) signoff/tracker_top_eco1.toml --only $(SIGNOFF_CI_CHECKS) --out $(CI_OUT)/eco

ci-top: part-gds synthesis-top top-detail-place top-timing top-channels test-top-channels

ci-early: part ci-top macro-views
	signoff run signoff/tracker_part.toml --early $(PART)/7_detail_place.def --out $(CI_OUT)/part_early
	signoff run signoff/tracker_top.toml --early $(TOP)/6_detail_place.def --out $(CI_OUT)/top_early

# The mutant runs take longest, so they run beside the flow and the simulations, each group in order
CI_SIGNOFF_CORES := 4

.PHONY: ci-flow-steps ci-simulations
# Each group runs its steps one after another, since later steps read what earlier ones built
ci-flow-steps:
	$(MAKE) -j 1 ci-flow check-floorplan test-flow-checks equivalence-part ci-early

ci-simulations:
	$(MAKE) -j 1 check-fourstate
	bash tests/lanes/run.sh

ci: model eco-model
	$(MAKE) -j 3 --output-sync=target ci-flow-steps ci-signoff ci-simulations
	@echo "ci: every step passed"

# Every level from a clean checkout to GDS, the sign-off command, then the project's own checks: the frozen
# release 1.2 levels first, then the rotation lock ECO on the routed top and its own checks
.PHONY: signoff
signoff: macro-views
	status=0; \
	$(MAKE) part-gds || status=1; \
	$(MAKE) signoff-part || status=1; \
	$(MAKE) synthesis-top || status=1; \
	$(MAKE) top || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) check-own || status=1; \
	$(MAKE) eco eco-views || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) check-own-eco || status=1; \
	$(MAKE) eco-paths || status=1; \
	exit $$status

# The testbench on the patched copy, each lock case in a run of its own. Sign-off runs them in sequence, in one
# of its twelve runs. test=overlap_capture, history capture across rounds that close one cycle apart, fails in
# releases 1.2 and 1.3 alike and is listed in signoff/pending: make eco-bench ECO1_BENCH_RUNS=test=overlap_capture.
ECO1_BENCH_RUNS ?= test=workload test=lock_basic test=lock_step test=lock_limits test=lock_overlap test=lock_reset_core \
    test=lock_reset_ahb
ECO1_BENCH = SIM_BUILD=$(ECO1)/sim SIM_INCLUDE=-I$(ECO1_SOURCE)/rtl BENCH_RUNS="$(ECO1_BENCH_RUNS)" PART_BENCH_RUNS= \
    RTL_FILES="$(filter-out %/tracker_config.vh,$(wildcard $(ECO1_SOURCE)/rtl/*.v)) $(wildcard $(ECO1_SOURCE)/tb/macros/*.v) \
    $(ECO1_SOURCE)/tb/cells/ICGx1_ASAP7_75t_R.v" BENCH_FILES="$(ECO1_SOURCE)/tb/tb_tracker_pkg.sv $(ECO1_SOURCE)/tb/tb_top.sv" \
    PART_BENCH_FILES="$(ECO1_SOURCE)/tb/tb_tracker_pkg.sv $(ECO1_SOURCE)/tb/tb_part.sv"

.PHONY: eco-bench
eco-bench: $(ECO1)/source.stamp
	$(MAKE) bench $(ECO1_BENCH)

# Worst paths of the rotation loop and of the lock detector's stage at the slow corner, timed as sign-off times
# the top, on the sign-off outputs of release 1.2's top and of the ECO level
PATHS_RUN = PLATFORM_DIR=$(ASAP7) PATHS_MACRO_LIBS="$(PART_VIEWS)/tracker_part_slow.lib build/macros/fakeram_256x64.lib" \
    PATHS_NETLIST=$(1)/layout/final.v PATHS_SPEF=$(1)/parasitics/SS.spef PATHS_SDC=$(2) \
    sta -no_init -no_splash -exit checks/timing/eco_paths.tcl > $(3) 2>&1 || { tail -5 $(3); exit 1; }

.PHONY: eco-paths
eco-paths: $(ECO1)/source.stamp
	mkdir -p $(CHECKS_OUT)/eco_paths
	$(call PATHS_RUN,$(SIGNOFF_TOP),constraints/tracker_top.func.sdc,$(CHECKS_OUT)/eco_paths/release.log)
	$(call PATHS_RUN,$(SIGNOFF_ECO1),$(ECO1_SOURCE)/constraints/tracker_top.func.sdc,$(CHECKS_OUT)/eco_paths/eco1.log)
	grep -H "^PATHS" $(CHECKS_OUT)/eco_paths/release.log $(CHECKS_OUT)/eco_paths/eco1.log

# Small pictures of both levels for the documents, placed and routed
PICTURE_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen
PART_PICTURE_ENV := $(PICTURE_ENV) MEMORIES="fakeregfile_64x64 fakeram7_64x256" PICTURE_RESOLUTION=0.25
TOP_PICTURE_ENV := $(PICTURE_ENV) TOP_MEMORY=fakeram_256x64 TOP_PART_LEF=build/tracker_part/views/tracker_part.lef PICTURE_RESOLUTION=0.5

.PHONY: pictures
pictures:
	mkdir -p doc/images
	$(PART_PICTURE_ENV) PICTURE_DEF=build/tracker_part/7_detail_place.def PICTURE_PNG=doc/images/tracker_part_placed.png \
	    openroad -threads 4 -no_init -exit flow/picture.tcl > /dev/null
	$(PART_PICTURE_ENV) PICTURE_DEF=build/tracker_part/final.def PICTURE_PNG=doc/images/tracker_part_routed.png \
	    openroad -threads 4 -no_init -exit flow/picture.tcl > /dev/null
	$(TOP_PICTURE_ENV) PICTURE_DEF=build/tracker_top/6_detail_place.def PICTURE_PNG=doc/images/tracker_top_placed.png \
	    openroad -threads 4 -no_init -exit flow/top_picture.tcl > /dev/null
	$(TOP_PICTURE_ENV) PICTURE_DEF=build/tracker_top/final.def PICTURE_PNG=doc/images/tracker_top_routed.png \
	    openroad -threads 4 -no_init -exit flow/top_picture.tcl > /dev/null

# The ECO'd top, routed, and the cells that the ECO added over the spine, highlighted
.PHONY: eco-pictures
eco-pictures:
	mkdir -p doc/images
	$(TOP_PICTURE_ENV) PICTURE_DEF=$(ECO1)/final.def PICTURE_PNG=doc/images/tracker_top_eco1_routed.png \
	    openroad -threads 4 -no_init -exit flow/top_picture.tcl > /dev/null
	$(TOP_PICTURE_ENV) PICTURE_DEF=$(ECO1)/final.def PICTURE_PNG=doc/images/tracker_top_eco1_added.png PICTURE_RESOLUTION=0.25 \
	    PICTURE_AREA="95 150 145 560" ECO_START_PLACES=$(ECO1)/1_insert.start.txt \
	    openroad -threads 4 -no_init -exit flow/eco_picture.tcl > /dev/null

# Drop maps of both levels at the peak workload, drawn by check-ir from the sign-off runs
.PHONY: ir-pictures
ir-pictures: check-ir
	mkdir -p doc/images
	for level in tracker_part tracker_top; do for net in VDD VSS; do \
	  cp $(CHECKS_OUT)/ir/$$level.$$net.png doc/images/$$level.ir_$$net.png || exit 1; \
	done; done

# Hand-off package of both levels, built in order like make signoff, since the top's flow never starts the partition's
HANDOFF := build/handoff
HANDOFF_LEVELS := tracker_part tracker_top
HANDOFF_WRITER := make handoff (make handoff-views copies it into views/)
HANDOFF_TEXT_VIEWS := .lef _slow.lib _typical.lib _fast.lib .func.sdc .shift.sdc .v
HANDOFF_SPEF := .spef
HANDOFF_COMMITTED := .lef _slow.lib _typical.lib _fast.lib .func.sdc .shift.sdc .scan.toml
HANDOFF_SUPPLY_V := 0.7
IDLE_POWER_REPORTS := $(foreach level,tracker_top u_part0 u_part1 u_part2 u_part3,$(POWER_OUT)/power.idle.$(level).log)

.PHONY: handoff handoff-package handoff-views handoff-views-tracker_part handoff-views-tracker_top \
    handoff-views-tracker_top_eco1
handoff:
	$(MAKE) part-gds
	$(MAKE) synthesis-top
	$(MAKE) top top-bumps
	$(MAKE) eco eco-views
	$(MAKE) handoff-package

# Views of one level, the text views with a header naming the target that writes them. Sign-off's rebuilt
# check compares them with views/, so each level's views are written before its sign-off run.
handoff-views-tracker_part: $(addprefix build/tracker_part/views/tracker_part,$(HANDOFF_TEXT_VIEWS) $(HANDOFF_SPEF)) \
    $(PART)/final.v flow/handoff.py checks/scan_chains.py
	$(call handoff_level_views,tracker_part,build/tracker_part/views,tracker_part)
	python3 checks/scan_chains.py describe --netlist $(PART)/final.v --module tracker_part --chains 8 \
	    --out $(HANDOFF)/tracker_part/tracker_part.scan.toml --written-by "$(HANDOFF_WRITER)" | tail -1

handoff-views-tracker_top: $(addprefix build/tracker_top/views/tracker_top,$(HANDOFF_TEXT_VIEWS) $(HANDOFF_SPEF)) \
    $(TOP)/final.v $(PART)/final.v flow/handoff.py checks/scan_chains.py
	$(call handoff_level_views,tracker_top,build/tracker_top/views,tracker_top)
	python3 checks/scan_chains.py describe --netlist $(TOP)/final.v --part-netlist $(PART)/final.v --module tracker_top \
	    --chains 40 --out $(HANDOFF)/tracker_top/tracker_top.scan.toml --written-by "$(HANDOFF_WRITER)" | tail -1

# The ECO'd top's views keep the design's name, in a folder of the ECO level
handoff-views-tracker_top_eco1: $(ECO1_VIEW_FILES) $(ECO1)/final.v $(PART)/final.v flow/handoff.py checks/scan_chains.py
	$(call handoff_level_views,tracker_top_eco1,$(ECO1_VIEWS),tracker_top)
	python3 checks/scan_chains.py describe --netlist $(ECO1)/final.v --part-netlist $(PART)/final.v --module tracker_top \
	    --chains 40 --out $(HANDOFF)/tracker_top_eco1/tracker_top.scan.toml --written-by "$(HANDOFF_WRITER)" | tail -1

# Text views and SPEF of one level: package folder, views folder, design name
define handoff_level_views
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	for view in $(HANDOFF_TEXT_VIEWS); do \
	  python3 flow/handoff.py view $(2)/$(3)$$view $(HANDOFF)/$(1)/$(3)$$view \
	      --written-by "$(HANDOFF_WRITER)" > /dev/null || exit 1; \
	done
	cp $(2)/$(3)$(HANDOFF_SPEF) $(HANDOFF)/$(1)/
endef

# The package is the partition and the ECO'd top (release 1.3). The frozen top's views stay beside it, for its
# rebuilt check, and are not part of the package.
ECO1_IDLE_POWER_REPORTS := $(subst $(CHECKS_OUT),$(ECO1_CHECKS_OUT),$(IDLE_POWER_REPORTS))
HANDOFF_PACKAGE := tracker_part tracker_top_eco1 power.csv

handoff-package: handoff-views-tracker_part handoff-views-tracker_top handoff-views-tracker_top_eco1 $(PART)/final.gds \
    $(ECO1)/final.gds $(TOP)/bumps.csv $(SIGNOFF_PART)/report.json $(SIGNOFF_ECO1)/report.json $(ECO1_IDLE_POWER_REPORTS) \
    flow/handoff.py
	rm -f $(HANDOFF)/power.csv $(HANDOFF)/SHA256SUMS
	cp $(PART)/final.gds $(HANDOFF)/tracker_part/tracker_part.gds
	cp $(ECO1)/final.gds $(HANDOFF)/tracker_top_eco1/tracker_top.gds
	cp $(TOP)/bumps.csv $(HANDOFF)/tracker_top_eco1/tracker_top.bumps.csv
	python3 flow/handoff.py power --part-report $(SIGNOFF_PART)/report.json --top-report $(SIGNOFF_ECO1)/report.json \
	    --part-layout $(PART)/final.gds --top-layout $(ECO1)/final.gds --idle $(ECO1_CHECKS_OUT)/power \
	    --supply-v $(HANDOFF_SUPPLY_V) --out $(HANDOFF)/power.csv
	cd $(HANDOFF) && find $(HANDOFF_PACKAGE) -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF), listed in $(HANDOFF)/SHA256SUMS"

# Sign-off reports and the idle power check's reports, made only where they are missing
$(SIGNOFF_PART)/report.json:
	$(MAKE) signoff-part

$(SIGNOFF_TOP)/report.json:
	$(MAKE) signoff-top

$(IDLE_POWER_REPORTS) &:
	$(MAKE) check-idle-power

$(SIGNOFF_ECO1)/report.json:
	$(MAKE) signoff-eco

$(ECO1_IDLE_POWER_REPORTS) &:
	$(MAKE) check-own-eco

# Copy the freshly built LEF, Liberty, SDC and scan chains of both levels into views/, which sign-off compares
handoff-views: handoff-views-tracker_part handoff-views-tracker_top handoff-views-tracker_top_eco1
	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p views/$$level && cp $(addprefix $(HANDOFF)/$$level/$${level},$(HANDOFF_COMMITTED)) views/$$level/ || exit 1; \
	done
	mkdir -p views/tracker_top_eco1 && cp $(addprefix $(HANDOFF)/tracker_top_eco1/tracker_top,$(HANDOFF_COMMITTED)) views/tracker_top_eco1/
