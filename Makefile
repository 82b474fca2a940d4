# Polarization tracker

.DEFAULT_GOAL := help
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Sources of the current revision: rtl/, tb/, the model, the constraints and the design descriptions stay frozen
# at release 1.2, and these patches, applied in order to a copy in build/source, make the revision's sources
SOURCE := build/source
SOURCE_PATCHES := eco/rotation_lock.patch eco/release13_fixes.patch
SOURCE_COPIED := rtl tb model constraints design.json designs
SOURCE_FILES := $(addprefix $(SOURCE)/,$(sort $(shell git ls-files $(SOURCE_COPIED)) \
    $(shell sed -n 's|^+++ b/||p' $(SOURCE_PATCHES))))
SOURCE_RTL := $(filter-out %/tracker_config.vh,$(filter $(SOURCE)/rtl/%,$(SOURCE_FILES)))

-include tools/sim.mk
include tools/checks.mk
include flow/tracker_part.mk
include tools/flow.mk
include flow/tracker_top.mk

.PHONY: help
help:
	@echo "make part: the partition from synthesis to placed database, timing reports and abstract views"
	@echo "make synthesis floorplan power-grid scan global-place scan-stitch detail-place timing abstract"
	@echo "make ci-flow check-floorplan test-flow-checks equivalence-part synthesis-top"
	@echo "make check-mutant-proof: proofs of the partition's mutants that no input reaches"

# Equivalence proofs of the mutants that no input reaches, with controls that must fail
MUTANT_PROOF_JOBS ?= 3

.PHONY: check-mutant-proof
check-mutant-proof: $(SOURCE).stamp
	python3 checks/mutant_proof/prove.py --jobs $(MUTANT_PROOF_JOBS) --source $(SOURCE) --out $(CHECKS_OUT)/mutant_proof

# Copy the frozen sources as committed and apply each patch, which must apply exactly
.PHONY: source
source: $(SOURCE).stamp

$(SOURCE).inputs: FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ "FROZEN=$$(git rev-parse $(addprefix HEAD:,$(SOURCE_COPIED)))" -- $(SOURCE_PATCHES)

$(SOURCE).stamp: $(SOURCE).inputs
	rm -rf $(SOURCE) && mkdir -p $(SOURCE)
	git archive HEAD $(SOURCE_COPIED) | tar -x -C $(SOURCE)
	for patch in $(SOURCE_PATCHES); do \
	  echo "Applying $$patch"; \
	  (cd $(SOURCE) && git apply --check --whitespace=error-all $(CURDIR)/$$patch \
	      && git apply --whitespace=error-all $(CURDIR)/$$patch) || exit 1; \
	done
	touch $@

$(filter-out $(SOURCE).stamp,$(SOURCE_FILES)): $(SOURCE).stamp ;

# Design descriptions of the revision for sign-off, with their paths in the copy
$(SOURCE)/tracker_top.json $(SOURCE)/tracker_part.json: $(SOURCE)/%.json: $(SOURCE).stamp flow/eco_design.py
	python3 flow/eco_design.py $(SOURCE) $@ --design $(if $(filter tracker_top,$*),design.json,designs/$*.json)

.PHONY: designs
designs: $(SOURCE)/tracker_top.json $(SOURCE)/tracker_part.json

# Reference model
.PHONY: model
model: $(SOURCE).stamp
	cd $(SOURCE) && python3 model/test_model.py

# Memory views for power and drop analysis, with the specification's estimates in place of their tables
MACRO_VIEWS := $(foreach macro,fakeregfile_64x64 fakeram7_64x256 fakeram_256x64,build/macros/$(macro).lib)

.PHONY: macro-views
macro-views: $(MACRO_VIEWS)

build/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/macro_power_view.py
	python3 flow/macro_power_view.py $< $@

# Continuous integration
CI_OUT := build/ci
SIGNOFF_CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci ci-signoff ci-early ci-top
ci-signoff: macro-views designs
	signoff lock
	$(MAKE) -j 2 ci-signoff-part ci-signoff-top

.PHONY: ci-signoff-part ci-signoff-top
ci-signoff-part:
	signoff run -j $(CI_SIGNOFF_CORES) signoff/tracker_part.toml --only $(SIGNOFF_CI_CHECKS) --out $(CI_OUT)/part

ci-signoff-top:
	signoff run -j $(CI_SIGNOFF_CORES) signoff/tracker_top.toml --only $(SIGNOFF_CI_CHECKS) --out $(CI_OUT)/top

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

ci: model
	$(MAKE) -j 3 --output-sync=target ci-flow-steps ci-signoff ci-simulations
	@echo "ci: every step passed"

# Both levels from a clean checkout to GDS, the sign-off command on each, then the project's own checks
.PHONY: signoff
signoff: macro-views
	status=0; \
	$(MAKE) part-gds || status=1; \
	$(MAKE) signoff-part || status=1; \
	$(MAKE) synthesis-top || status=1; \
	$(MAKE) top || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) check-own || status=1; \
	exit $$status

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

.PHONY: handoff handoff-package handoff-views handoff-views-tracker_part handoff-views-tracker_top
handoff:
	$(MAKE) part-gds
	$(MAKE) synthesis-top
	$(MAKE) top top-bumps
	$(MAKE) handoff-package

# Views of one level, the text views with a header naming the target that writes them. Sign-off's rebuilt
# check compares them with views/, so each level's views are written before its sign-off run.
handoff-views-tracker_part: $(addprefix build/tracker_part/views/tracker_part,$(HANDOFF_TEXT_VIEWS) $(HANDOFF_SPEF)) \
    $(PART)/final.v flow/handoff.py checks/scan_chains.py
	$(call handoff_level_views,tracker_part)
	python3 checks/scan_chains.py describe --netlist $(PART)/final.v --module tracker_part --chains 8 \
	    --out $(HANDOFF)/tracker_part/tracker_part.scan.toml --written-by "$(HANDOFF_WRITER)" | tail -1

handoff-views-tracker_top: $(addprefix build/tracker_top/views/tracker_top,$(HANDOFF_TEXT_VIEWS) $(HANDOFF_SPEF)) \
    $(TOP)/final.v $(PART)/final.v flow/handoff.py checks/scan_chains.py
	$(call handoff_level_views,tracker_top)
	python3 checks/scan_chains.py describe --netlist $(TOP)/final.v --part-netlist $(PART)/final.v --module tracker_top \
	    --chains 40 --out $(HANDOFF)/tracker_top/tracker_top.scan.toml --written-by "$(HANDOFF_WRITER)" | tail -1

define handoff_level_views
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	for view in $(HANDOFF_TEXT_VIEWS); do \
	  python3 flow/handoff.py view build/$(1)/views/$(1)$$view $(HANDOFF)/$(1)/$(1)$$view \
	      --written-by "$(HANDOFF_WRITER)" > /dev/null || exit 1; \
	done
	cp build/$(1)/views/$(1)$(HANDOFF_SPEF) $(HANDOFF)/$(1)/
endef

handoff-package: handoff-views-tracker_part handoff-views-tracker_top $(PART)/final.gds $(TOP)/final.gds $(TOP)/bumps.csv \
    $(SIGNOFF_PART)/report.json $(SIGNOFF_TOP)/report.json $(IDLE_POWER_REPORTS) flow/handoff.py
	rm -f $(HANDOFF)/power.csv $(HANDOFF)/SHA256SUMS
	cp $(PART)/final.gds $(HANDOFF)/tracker_part/tracker_part.gds
	cp $(TOP)/final.gds $(HANDOFF)/tracker_top/tracker_top.gds
	cp $(TOP)/bumps.csv $(HANDOFF)/tracker_top/tracker_top.bumps.csv
	python3 flow/handoff.py power --part-report $(SIGNOFF_PART)/report.json --top-report $(SIGNOFF_TOP)/report.json \
	    --part-layout $(PART)/final.gds --top-layout $(TOP)/final.gds --idle $(POWER_OUT) \
	    --supply-v $(HANDOFF_SUPPLY_V) --out $(HANDOFF)/power.csv
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF), listed in $(HANDOFF)/SHA256SUMS"

# Sign-off reports and the idle power check's reports, made only where they are missing
$(SIGNOFF_PART)/report.json:
	$(MAKE) signoff-part

$(SIGNOFF_TOP)/report.json:
	$(MAKE) signoff-top

$(IDLE_POWER_REPORTS) &:
	$(MAKE) check-idle-power

# Copy the freshly built LEF, Liberty, SDC and scan chains of both levels into views/, which sign-off compares
handoff-views: handoff-views-tracker_part handoff-views-tracker_top
	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p views/$$level && cp $(addprefix $(HANDOFF)/$$level/$${level},$(HANDOFF_COMMITTED)) views/$$level/ || exit 1; \
	done
