# Rotation lock ECO on the routed release 1.2 top
#
# gatesyn synthesizes the patched RTL, laypnr runs the flow/eco_lock_*.tcl scripts (OpenROAD Tcl) on the routed
# top database of release 1.2, which the frozen rules build.

ECO1_RTL = $(filter-out $(ECO1_SOURCE)/rtl/tracker_config.vh,$(wildcard $(ECO1_SOURCE)/rtl/*.v))
ECO1_RUN := TOP_RESULTS=$(ECO1) TOP_DESIGN=$(TOP_DESIGN) TOP_PART_LEF=$(TOP_PART_LEF) TOP_PART_LIB=$(TOP_PART_LIB) \
    TOP_MEMORY=$(TOP_MEMORY) TOP_PARTITION=$(TOP_PARTITION) TOP_SDC_FUNC=$(ECO1_SOURCE)/$(TOP_SDC_FUNC) \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(NUM_CORES)
# Percent of area that setup repair gives for 1% of the period (tools/hooks/eco_repair.tcl)
ECO1_AREA_PER_PERIOD := 3

# Late derate of synthesis alone (tools/synth_eco.tcl). Synthesized with the frozen script, the added logic
# missed the slow corner by 376 ps once placed where the routed top had room, since synthesis shaped it for
# 889 ps on its own estimate of the wires; repair then added 402 cells to close it.
ECO1_SYNTH_DERATE := 1.3
ECO1_SETTINGS := ECO1_AREA_PER_PERIOD TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER TOP_DONT_USE_CELLS TOP_HOLD_CELLS \
    TOP_PARTITION_CLOCK_PIN TOP_PARTITION_HOLD_MARGIN TOP_FILL_CELLS ECO1_STEPS ECO1_ROUNDS ECO1_SETUP_MARGIN ECO1_HOLD_MARGIN
ECO1_COMMON := flow/eco_lock_load.tcl $(TOP_COMMON)

.PHONY: eco-source eco-model eco-synthesis eco-reference eco-changes eco-insert eco-repair eco-finish eco-gds eco

eco-source: $(ECO1)/source.inputs
eco-synthesis: $(ECO1)/1_synth.v
eco-reference: $(ECO1)/reference.v
eco-changes: $(ECO1)/changes.tcl
eco-insert: $(ECO1)/1_insert.odb
eco-repair: $(ECO1)/2_repair.odb
eco-finish: $(ECO1)/final.def
eco-gds: $(ECO1)/final.gds
eco: eco-gds $(ECO1)/reference.v

# Copy the frozen sources as committed and apply the patch, which must apply exactly
$(ECO1)/source.inputs: FORCE
	@mkdir -p $(ECO1)/logs
	@$(STAMP) $@ "FROZEN=$$(git rev-parse $(addprefix HEAD:,$(ECO1_COPIED)))" -- $(ECO1_PATCH)

$(ECO1)/source.stamp: $(ECO1)/source.inputs
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	git archive HEAD $(ECO1_COPIED) | tar -x -C $(ECO1_SOURCE)
	cd $(ECO1_SOURCE) && git apply --check --whitespace=error-all $(CURDIR)/$(ECO1_PATCH) \
	    && git apply --whitespace=error-all $(CURDIR)/$(ECO1_PATCH)
	touch $@

eco-model: $(ECO1)/source.stamp
	cd $(ECO1_SOURCE) && python3 model/test_model.py

# Synthesis of the patched RTL, from the patched copy, with the frozen script and a late derate
$(ECO1)/1_synth.inputs: $(ECO1)/source.stamp FORCE
	@$(STAMP) $@ LANES=$(LANES) ECO1_SYNTH_DERATE=$(ECO1_SYNTH_DERATE) -- tools/synth.tcl tools/synth_eco.tcl \
	    $(ECO1_RTL) $(ECO1_SOURCE)/rtl/tracker_config.vh \
	    $(ECO1_SOURCE)/$(TOP_SDC_FUNC) $(ECO1_SOURCE)/$(SDC_SHARED)

$(ECO1)/1_synth.v: $(ECO1)/1_synth.inputs
	cd $(ECO1_SOURCE) && ECO1_SYNTH_DERATE=$(ECO1_SYNTH_DERATE) gatesyn $(CURDIR)/tools/synth_eco.tcl tracker_top ../synth \
	    $(TOP_SDC_FUNC) $(LANES) tracker_part \
	    $(patsubst $(ECO1_SOURCE)/%,%,$(ECO1_RTL)) > ../logs/1_synth.log 2>&1 || (tail -20 ../logs/1_synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(ECO1)/logs/1_synth.log
	cp $(ECO1)/synth/netlist.v $@
	python3 flow/cell_mix.py $@ | tee $(ECO1)/1_synth.cells.rpt

# Reference netlist of the patched RTL for the equivalence check, from the frozen script as it is. Against the
# derated synthesis, whose unchanged logic takes other shapes than the routed top's, sign-off's proof left 719
# registers of the tracker's products undecided; against this one every register was proved.
$(ECO1)/reference.inputs: $(ECO1)/source.stamp FORCE
	@$(STAMP) $@ LANES=$(LANES) -- tools/synth.tcl $(ECO1_RTL) $(ECO1_SOURCE)/rtl/tracker_config.vh \
	    $(ECO1_SOURCE)/$(TOP_SDC_FUNC) $(ECO1_SOURCE)/$(SDC_SHARED)

$(ECO1)/reference.v: $(ECO1)/reference.inputs
	cd $(ECO1_SOURCE) && gatesyn $(CURDIR)/tools/synth.tcl tracker_top ../reference $(TOP_SDC_FUNC) $(LANES) tracker_part \
	    $(patsubst $(ECO1_SOURCE)/%,%,$(ECO1_RTL)) > ../logs/reference.log 2>&1 || (tail -20 ../logs/reference.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(ECO1)/logs/reference.log
	cp $(ECO1)/reference/netlist.v $@
	python3 flow/cell_mix.py $@ | tee $(ECO1)/reference.cells.rpt

# Cells and connections that the routed top must gain
ECO1_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/$(TOP_MEMORY).lef $(TOP_PART_LEF)

$(ECO1)/changes.inputs: $(ECO1)/1_synth.v FORCE
	@mkdir -p $(ECO1)/reports
	@$(STAMP) $@ 'ECO1_TERMS=$(ECO1_TERMS)' -- $< $(TOP)/final.v flow/eco_changes.py $(ECO1_LEFS)

$(ECO1)/changes.tcl: $(ECO1)/changes.inputs
	python3 flow/eco_changes.py --synth $(ECO1)/1_synth.v --layout $(TOP)/final.v --lef $(ECO1_LEFS) \
	    --terms $(ECO1_TERMS) --out $@ > $(ECO1)/reports/changes.rpt || { rm -f $@; cat $(ECO1)/reports/changes.rpt; exit 1; }
	grep -E "^(Read|New)" $(ECO1)/reports/changes.rpt

# New cells placed, clocked, stitched and routed on the routed release top
ECO1_LAYPNR = $(ECO1_RUN) $(call top_env,$(ECO1_SETTINGS)) laypnr -threads $(NUM_CORES) -no_splash -exit

$(ECO1)/1_insert.inputs: $(ECO1)/changes.tcl FORCE
	@$(STAMP) $@ $(call settings,$(ECO1_SETTINGS)) -- $< $(TOP)/11_final.odb flow/eco_lock_insert.tcl $(ECO1_COMMON) \
	    $(TOP_PART_LIBS) $(ECO1_SOURCE)/$(TOP_SDC_FUNC) $(ECO1_SOURCE)/$(SDC_SHARED)

$(ECO1)/1_insert.odb: $(ECO1)/1_insert.inputs
	TOP_CORNERS='slow fast' ECO_START=$(TOP)/11_final.odb ECO_CHANGES=$(ECO1)/changes.tcl ECO_OUTPUT=$@ \
	    $(ECO1_LAYPNR) -log $(ECO1)/logs/1_insert.log flow/eco_lock_insert.tcl > /dev/null \
	    || { grep -E "rror" $(ECO1)/logs/1_insert.log; exit 1; }
	grep -E "^(ECO (read|placed|nets)|STAGE)" $(ECO1)/logs/1_insert.log

# Timing repair one corner a session, in the order of ECO1_STEPS, then a report at each corner
ECO1_REPAIR_RUN = TOP_CORNERS=$(2) ECO_STEP=$(1) ECO_INPUT=$(3) ECO_OUTPUT=$(4).odb ECO_START_PLACES=$(ECO1)/1_insert.start.txt \
    $(ECO1_LAYPNR) -log $(ECO1)/logs/$$(basename $(4)).log flow/eco_lock_repair.tcl > /dev/null \
    || { grep -E "^ECO|rror" $(ECO1)/logs/$$(basename $(4)).log; exit 1; }; grep -E "^ECO" $(ECO1)/logs/$$(basename $(4)).log

$(ECO1)/2_repair.inputs: $(ECO1)/1_insert.odb FORCE
	@$(STAMP) $@ $(call settings,$(ECO1_SETTINGS)) -- $< flow/eco_lock_repair.tcl $(ECO1_COMMON) \
	    $(TOP_PART_LIBS) $(ECO1_SOURCE)/$(TOP_SDC_FUNC) $(ECO1_SOURCE)/$(SDC_SHARED)

$(ECO1)/2_repair.odb: $(ECO1)/2_repair.inputs
	input=$(ECO1)/1_insert.odb; index=0; \
	for step in $(ECO1_STEPS); do \
	    index=$$((index + 1)); output=$(ECO1)/2_repair.$$index.$${step%%:*}_$${step##*:}; \
	    $(call ECO1_REPAIR_RUN,$${step%%:*},$${step##*:},$$input,$$output); \
	    input=$$output.odb; \
	done; cp $$input $@
	$(call ECO1_REPAIR_RUN,report,slow,$@,$(ECO1)/2_repair.report_slow)
	$(call ECO1_REPAIR_RUN,report,fast,$@,$(ECO1)/2_repair.report_fast)

# Fill, final database, DEF and netlist
$(ECO1)/3_finish.inputs: $(ECO1)/2_repair.odb FORCE
	@$(STAMP) $@ $(call settings,$(ECO1_SETTINGS)) -- $< flow/eco_lock_finish.tcl $(ECO1_COMMON) \
	    $(ECO1_SOURCE)/$(TOP_SDC_FUNC) $(ECO1_SOURCE)/$(SDC_SHARED)

$(ECO1)/11_final.odb $(ECO1)/final.def $(ECO1)/final.v &: $(ECO1)/3_finish.inputs
	ECO_INPUT=$(ECO1)/2_repair.odb ECO_START_PLACES=$(ECO1)/1_insert.start.txt $(ECO1_LAYPNR) -log $(ECO1)/logs/3_finish.log \
	    flow/eco_lock_finish.tcl > /dev/null
	grep -E "^ECO added" $(ECO1)/logs/3_finish.log

# GDS: KLayout streams the DEF with the cells' and the partition's layouts, as for the frozen top
$(ECO1)/final.gds.inputs: $(ECO1)/final.def FORCE
	@$(STAMP) $@ TOP_GDS_EMPTY_CELLS='$(TOP_GDS_EMPTY_CELLS)' -- $< $(TOP_LEFS) $(TOP_GDS_INPUTS)

$(ECO1)/final.gds: $(ECO1)/final.gds.inputs
	$(call top_gds_merge,$(ECO1))

# Design description of the patched copy, for the ECO level's sign-off
$(ECO1)/design.json: $(ECO1)/source.stamp flow/eco_design.py
	python3 flow/eco_design.py $(ECO1_SOURCE) $@

# Hand-off views of the ECO'd top, as for the frozen top: Liberty of each corner in a session of its own, with
# the SDC and LEF at the slow corner, the constraints of each mode, the netlist, the GDS and the SPEF
ECO1_VIEWS := $(ECO1)/views
ECO1_VIEW_FILES := $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO1_VIEWS)/$(TOP_DESIGN)_$(corner).lib) \
    $(foreach mode,func shift,$(ECO1_VIEWS)/$(TOP_DESIGN).$(mode).sdc) $(ECO1_VIEWS)/$(TOP_DESIGN).v \
    $(ECO1_VIEWS)/$(TOP_DESIGN).gds $(ECO1_VIEWS)/$(TOP_DESIGN).spef

.PHONY: eco-views
eco-views: $(ECO1_VIEW_FILES)

# The partition's views and the frozen top are hashed into the stamps and never named as prerequisites, so that
# the ECO never starts the frozen levels' flows (make signoff builds them first)
$(ECO1)/final.spef: $(ECO1)/final.def flow/extract.tcl
	$(call EXTRACT_LEVEL,$(PLATFORM_DIR)/lef/$(TOP_MEMORY).lef $(TOP_PART_LEF),$(ECO1)/logs/11_extract.log)

$(ECO1_VIEWS)/$(TOP_DESIGN)_%.lib: $(ECO1)/11_final.odb $(ECO1)/final.spef flow/top_views.tcl flow/liberty_margin.py $(TOP_COMMON)
	mkdir -p $(ECO1_VIEWS)
	TOP_VIEWS=$(ECO1_VIEWS) TOP_VIEWS_SPEF=$(ECO1)/final.spef TOP_CORNERS=$* $(ECO1_RUN) laypnr -threads $(NUM_CORES) \
	    -no_splash -exit -log $(ECO1)/logs/12_views.$*.log flow/top_views.tcl > /dev/null
	python3 flow/liberty_margin.py $@ $@.margin --margin-ps $(TOP_VIEW_SETUP_MARGIN) || { rm -f $@ $@.margin; exit 1; }
	mv $@.margin $@

$(ECO1_VIEWS)/$(TOP_DESIGN).%.sdc: $(ECO1)/11_final.odb flow/mode_sdc.tcl $(TOP_COMMON) $(ECO1)/source.stamp
	mkdir -p $(ECO1_VIEWS)
	MODE_LEVEL=top MODE_SDC=$(ECO1_SOURCE)/constraints/tracker_top.$*.sdc MODE_OUT=$@ $(ECO1_RUN) \
	    laypnr -threads $(NUM_CORES) -no_splash -exit -log $(ECO1)/logs/12_sdc.$*.log flow/mode_sdc.tcl > /dev/null

$(ECO1_VIEWS)/$(TOP_DESIGN).v: $(ECO1)/final.v
	mkdir -p $(ECO1_VIEWS)
	cp $< $@

$(ECO1_VIEWS)/$(TOP_DESIGN).gds: $(ECO1)/final.gds
	mkdir -p $(ECO1_VIEWS)
	cp $< $@

$(ECO1_VIEWS)/$(TOP_DESIGN).spef: $(ECO1)/final.spef
	mkdir -p $(ECO1_VIEWS)
	cp $< $@

# Whole sign-off of the ECO level, into build/signoff/tracker_top_eco1
signoff-eco: eco eco-views $(ECO1)/design.json macro-views handoff-views-tracker_top_eco1
	signoff run -j 5 --record signoff/tracker_top_eco1.toml

# The project's own checks on the ECO'd top: the patched RTL and testbench, the ECO level's sign-off outputs and
# views, with the partition's as before
ECO1_CHECKS := CHECKS_OUT=$(ECO1_CHECKS_OUT) SIGNOFF_TOP=$(SIGNOFF_ECO1) \
    TOP_LIBERTY=$(ECO1_VIEWS)/tracker_top_CORNER.lib TOP_LIBERTY_SDC=$(ECO1_SOURCE)/constraints/tracker_top.func.sdc \
    FLAT_MODES="func=$(ECO1_SOURCE)/constraints/tracker_top.func.sdc shift=$(ECO1_SOURCE)/constraints/tracker_top.shift.sdc" \
    FOURSTATE_RTL=$(ECO1_SOURCE)/rtl POWER_BENCH="$(ECO1_SOURCE)/tb/tb_tracker_pkg.sv $(ECO1_SOURCE)/tb/tb_top.sv checks/power/power_window.sv"

.PHONY: check-own-eco
check-own-eco: $(ECO1)/source.stamp
	status=0; \
	$(MAKE) check-own $(ECO1_CHECKS) || status=1; \
	python3 flow/check_channels.py $(ECO1)/final.def $(TOP_PART_LEF) --master $(TOP_PARTITION) --max $(TOP_CHANNEL_MAX) || status=1; \
	exit $$status
