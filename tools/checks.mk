# Project checks beyond the sign-off command

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECKS_OUT ?= build/checks
SOURCE ?= build/source
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
ASAP7 ?= $(FLOW_HOME)/platforms/asap7
POPPY ?= poppy
VERILATOR ?= verilator

# Sign-off outputs of both levels
SIGNOFF_PART ?= build/signoff/tracker_part
SIGNOFF_TOP ?= build/signoff/tracker_top
PART_FINAL ?= $(SIGNOFF_PART)/layout/final.v
TOP_FINAL ?= $(SIGNOFF_TOP)/layout/final.v
PART_SPEF ?= $(SIGNOFF_PART)/parasitics/CORNER.spef
PART_VIEWS ?= build/tracker_part/views
TOP_SPEF ?= $(SIGNOFF_TOP)/parasitics/CORNER.spef

.PHONY: check-own check-fourstate check-scan check-vt check-ir check-idle-power check-flat-timing \
    check-view-timing check-top-liberty flat-estimates test-own-checks scan-fixture

check-own:
	@failed=""; \
	for check in check-fourstate check-scan check-vt check-ir check-idle-power check-flat-timing check-view-timing \
	    check-top-liberty; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-own:$$failed"; exit 1; fi; \
	echo "PASS check-own: every own check passed"

# Four-state reset, in the team simulator
FOURSTATE_OUT = $(CHECKS_OUT)/fourstate
FOURSTATE_RTL ?= $(SOURCE)/rtl
FOURSTATE_CASES ?= part.plain part.gates_off top.plain top.gates_off
FOURSTATE_MODELS := checks/fourstate/fourstate_pkg.sv checks/fourstate/ICGx1_ASAP7_75t_R.v
FOURSTATE_PART_FILES = $(addprefix $(FOURSTATE_RTL)/,clock_gate.v accumulator_regfile.v tap_memory.v error_unit.v \
    gradient_lane.v tap_updater.v stokes_accumulator.v tracker_part.v) tb/macros/fakeregfile_64x64.v tb/macros/fakeram7_64x256.v
FOURSTATE_TOP_FILES = $(filter-out %/tracker_config.vh,$(wildcard $(FOURSTATE_RTL)/*.v)) $(wildcard tb/macros/*.v)

check-fourstate: $(SOURCE).stamp
	@mkdir -p $(FOURSTATE_OUT)
	@printf '%s\n' -I$(FOURSTATE_RTL) --timescale 1ns/1ps $(FOURSTATE_PART_FILES) $(FOURSTATE_MODELS) \
	    checks/fourstate/tb_fourstate_part.sv > $(FOURSTATE_OUT)/part.files.f
	@printf '%s\n' -I$(FOURSTATE_RTL) --timescale 1ns/1ps $(FOURSTATE_TOP_FILES) $(FOURSTATE_MODELS) \
	    checks/fourstate/tb_fourstate_top.sv > $(FOURSTATE_OUT)/top.files.f
	@for run in $(FOURSTATE_CASES); do \
	  level=$${run%.*}; name=$${run#*.}; \
	  echo "Running the four-state $$level testbench, case $$name"; \
	  timeout $(CHECK_TIMEOUT) $(POPPY) sim -f $(FOURSTATE_OUT)/$$level.files.f --top tb_fourstate_$$level --seed 1 \
	    --cache $(FOURSTATE_OUT)/cache +case=$$name > $(FOURSTATE_OUT)/$$run.log 2>&1; \
	  echo $$? > $(FOURSTATE_OUT)/$$run.status; \
	done
	python3 checks/fourstate.py $(foreach run,$(FOURSTATE_CASES),$(FOURSTATE_OUT)/$(run).log)

# Scan shift through every chain, cells from the ASAP7 Liberty
SCAN_OUT = $(CHECKS_OUT)/scan
SCAN_PART_NETLIST ?= $(PART_FINAL)
SCAN_TOP_NETLIST ?= $(TOP_FINAL)
SCAN_LIBS = $(foreach vt,RVT LVT SLVT,$(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
    $(foreach family,SIMPLE AO OA,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_211120.lib.gz))
SCAN_VERILATOR = $(VERILATOR) --binary --timing -j $(CHECK_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_scan -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
SCAN_MODELS = tb/cells/ICGx1_ASAP7_75t_R.v $(wildcard tb/macros/*.v)

$(CHECKS_OUT)/cells/cells.v: $(SCAN_LIBS)
	@mkdir -p $(@D)/lib
	for lib in $(SCAN_LIBS); do case $$lib in *.gz) zcat $$lib;; *) cat $$lib;; esac > $(@D)/lib/$$(basename $$lib .gz); done
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $(@D)/lib/*.lib; write_verilog -noattr $@" \
	    > $(@D)/yosys.log 2>&1 || (tail -5 $(@D)/yosys.log; exit 1)

# Trace, build and shift one level: output folder, extra trace options, netlists
define scan_level
	@rm -rf $(1) && mkdir -p $(1)
	python3 checks/scan_chains.py trace --cells $(CHECKS_OUT)/cells/cells.v --out $(1) $(2)
	@echo "Building the shift bench in $(1)"
	timeout $(CHECK_TIMEOUT) $(SCAN_VERILATOR) $(CHECKS_OUT)/cells/cells.v $(1)/stubs.v $(SCAN_MODELS) $(3) $(1)/tb_scan.sv \
	    --Mdir $(1)/obj -o tb_scan > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)
	timeout $(CHECK_TIMEOUT) $(1)/obj/tb_scan > $(1)/run.log 2>&1 || (tail -5 $(1)/run.log; exit 1)
endef

check-scan: $(CHECKS_OUT)/cells/cells.v
	$(call scan_level,$(SCAN_OUT)/tracker_part,--netlist $(SCAN_PART_NETLIST) --module tracker_part --chains 8,$(SCAN_PART_NETLIST))
	python3 checks/scan_chains.py judge --log $(SCAN_OUT)/tracker_part/run.log --chains 8 --level tracker_part
	$(call scan_level,$(SCAN_OUT)/tracker_top,--netlist $(SCAN_TOP_NETLIST) --module tracker_top --chains 40 \
	    --part-netlist $(SCAN_PART_NETLIST),$(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST))
	python3 checks/scan_chains.py judge --log $(SCAN_OUT)/tracker_top/run.log --chains 40 --level tracker_top

# SLVT share
check-vt:
	python3 checks/vt_share.py --part $(PART_FINAL) --top $(TOP_FINAL)

# Static drop at the peak workload, and the maps
check-ir:
	python3 checks/ir_drop.py --part $(SIGNOFF_PART) --top $(SIGNOFF_TOP) --maps $(CHECKS_OUT)/ir

# Flat timing across the hierarchy
FLAT_CLOCKS ?= propagated
FLAT_MODES ?= func=constraints/tracker_top.func.sdc shift=constraints/tracker_top.shift.sdc
FLAT_CORNERS ?= SS FF

check-flat-timing:
	PLATFORM_DIR=$(ASAP7) python3 checks/flat_timing.py --part-netlist $(PART_FINAL) --top-netlist $(TOP_FINAL) \
	    --part-spef $(PART_SPEF) --top-spef $(TOP_SPEF) $(foreach mode,$(FLAT_MODES),--mode $(mode)) \
	    --corners "$(FLAT_CORNERS)" --clocks $(FLAT_CLOCKS) --out $(CHECKS_OUT)/timing --threads $(CHECK_THREADS) \
	    --timeout $(CHECK_TIMEOUT)

# The partition's views against flat timing, at every input pin group of the four copies. The hold margin is the
# top ECO's margin at the partitions' pins (TOP_PARTITION_HOLD_MARGIN in flow/tracker_top.mk), which must cover
# the views, and the setup margin the ECO's (TOP_ECO_SETUP_MARGIN).
VIEW_MODES ?= $(FLAT_MODES)
VIEW_HOLD_CORNERS ?= FF
VIEW_SETUP_CORNERS ?= SS
VIEW_HOLD_MARGIN ?= 4
VIEW_SETUP_MARGIN ?= 5

check-view-timing:
	PLATFORM_DIR=$(ASAP7) python3 checks/view_timing.py --part-netlist $(PART_FINAL) --top-netlist $(TOP_FINAL) \
	    --part-spef $(PART_SPEF) --top-spef $(TOP_SPEF) --part-views $(PART_VIEWS) $(foreach mode,$(VIEW_MODES),--mode $(mode)) \
	    --hold-corners "$(VIEW_HOLD_CORNERS)" --setup-corners "$(VIEW_SETUP_CORNERS)" --hold-margin $(VIEW_HOLD_MARGIN) \
	    --setup-margin $(VIEW_SETUP_MARGIN) --out $(CHECKS_OUT)/views --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)

# The top's Liberty view against its flat timing, port by port, at the slow and fast corners
TOP_LIBERTY ?= build/tracker_top/views/tracker_top_CORNER.lib
TOP_LIBERTY_CORNERS ?= SS=slow FF=fast
TOP_LIBERTY_SDC ?= constraints/tracker_top.func.sdc
corner_view = $(word 1,$(subst =, ,$(1)))=$(subst CORNER,$(word 2,$(subst =, ,$(1))),$(2))

check-top-liberty:
	PLATFORM_DIR=$(ASAP7) python3 checks/top_liberty.py --part-netlist $(PART_FINAL) --top-netlist $(TOP_FINAL) \
	    --part-spef $(PART_SPEF) --top-spef $(TOP_SPEF) --sdc $(TOP_LIBERTY_SDC) \
	    $(foreach pair,$(TOP_LIBERTY_CORNERS),--liberty $(call corner_view,$(pair),$(TOP_LIBERTY))) \
	    --out $(CHECKS_OUT)/liberty --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)

# Placement estimates of both levels' parasitics, for flat timing before routing
PART_PLACED_DEF ?= build/tracker_part/7_detail_place.def
TOP_PLACED_DEF ?= build/tracker_top/6_detail_place.def
ESTIMATE_OUT = $(CHECKS_OUT)/estimate

flat-estimates:
	@mkdir -p $(ESTIMATE_OUT)
	PLATFORM_DIR=$(ASAP7) CHECK_THREADS=$(CHECK_THREADS) ESTIMATE_DEF=$(PART_PLACED_DEF) ESTIMATE_SPEF=$(ESTIMATE_OUT)/tracker_part.spef \
	    ESTIMATE_LEFS="$(ASAP7)/lef/fakeregfile_64x64.lef $(ASAP7)/lef/fakeram7_64x256.lef" \
	    ESTIMATE_LIBS="$(ASAP7)/lib/NLDM/fakeregfile_64x64.lib $(ASAP7)/lib/NLDM/fakeram7_64x256.lib" \
	    openroad -no_init -no_splash -exit checks/timing/estimate_spef.tcl > $(ESTIMATE_OUT)/tracker_part.log 2>&1
	PLATFORM_DIR=$(ASAP7) CHECK_THREADS=$(CHECK_THREADS) ESTIMATE_DEF=$(TOP_PLACED_DEF) ESTIMATE_SPEF=$(ESTIMATE_OUT)/tracker_top.spef \
	    ESTIMATE_LEFS="$(ASAP7)/lef/fakeram_256x64.lef build/tracker_part/views/tracker_part.lef" \
	    ESTIMATE_LIBS="$(ASAP7)/lib/NLDM/fakeram_256x64.lib build/tracker_part/views/tracker_part_slow.lib" \
	    openroad -no_init -no_splash -exit checks/timing/estimate_spef.tcl > $(ESTIMATE_OUT)/tracker_top.log 2>&1
	@echo "estimates in $(ESTIMATE_OUT); use PART_SPEF=$(ESTIMATE_OUT)/tracker_part.spef TOP_SPEF=$(ESTIMATE_OUT)/tracker_top.spef"

# Idle against sustained power, from the workload run on the final netlists
POWER_OUT = $(CHECKS_OUT)/power
POWER_CORNER ?= TT
POWER_PART_LIBS = $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib $(ASAP7)/lib/NLDM/fakeram7_64x256.lib
POWER_TOP_LIBS = $(ASAP7)/lib/NLDM/fakeram_256x64.lib $(PART_VIEWS)/tracker_part_typical.lib
POWER_PART_LEFS = $(ASAP7)/lef/fakeregfile_64x64.lef $(ASAP7)/lef/fakeram7_64x256.lef
POWER_TOP_LEFS = $(ASAP7)/lef/fakeram_256x64.lef $(PART_VIEWS)/tracker_part.lef
POWER_BENCH = $(SOURCE)/tb/tb_tracker_pkg.sv $(SOURCE)/tb/tb_top.sv checks/power/power_window.sv
# The bench's test sequence is one large coroutine, which builds in minutes only without optimization
# Every net of the netlists is traced, those that synthesis named with a leading underscore included
# Poppy builds the workload on the netlists: Verilator 5.046 stops with an internal fault (V3Localize) on
# the top's netlist with its clock gates of the idle power work, with or without -fno-localize
POWER_SIM ?= poppy verilate
POWER_VERILATOR = $(POWER_SIM) --binary --timing --trace-saif --trace-underscore -j $(CHECK_THREADS) --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# The top as its final netlist, or as RTL around the partition's netlist (POWER_TOP=rtl)
POWER_TOP ?= netlist
POWER_TOP_RTL = $(addprefix $(SOURCE)/rtl/,clock_gate.v sync_2ff.v reset_sync.v sram_hist.v top_reset.v top_ahb.v \
    top_shadow.v top_collector.v top_rotation.v top_lock.v top_broadcast.v top_history.v tracker_top.v)
POWER_TOP_SOURCES = $(if $(filter rtl,$(POWER_TOP)),-I$(SOURCE)/rtl $(POWER_TOP_RTL),$(TOP_FINAL))

# The partition as its final netlist, or as RTL inside the top's netlist (POWER_PART=rtl)
POWER_PART ?= netlist
POWER_PART_RTL = $(addprefix $(SOURCE)/rtl/,clock_gate.v accumulator_regfile.v tap_memory.v error_unit.v gradient_lane.v \
    tap_updater.v stokes_accumulator.v tracker_part.v)
POWER_PART_SOURCES = $(if $(filter rtl,$(POWER_PART)),-I$(SOURCE)/rtl $(POWER_PART_RTL),$(PART_FINAL))

$(POWER_OUT)/obj/workload: $(CHECKS_OUT)/cells/cells.v $(filter-out -I%,$(POWER_PART_SOURCES) $(POWER_TOP_SOURCES)) \
    $(POWER_BENCH) checks/power/trace.vlt
	@mkdir -p $(POWER_OUT)
	# Stub the physical-only cells, where the netlists still hold any (grep ends 1 on none, 2 on an error)
	{ grep -ohE "^\s*(TAPCELL|FILLER|DECAP)\w*" $(filter %.v,$(POWER_PART_SOURCES) $(POWER_TOP_SOURCES)) || [ $$? -eq 1 ]; } \
	    | sort -u | awk '{ print "module " $$1 ";\nendmodule" }' > $(POWER_OUT)/stubs.v
	@echo "Building the workload on the netlists in $(POWER_OUT), top as $(POWER_TOP), partition as $(POWER_PART)"
	timeout $(CHECK_TIMEOUT) $(POWER_VERILATOR) $(addprefix -v ,$(CHECKS_OUT)/cells/cells.v $(POWER_OUT)/stubs.v $(SCAN_MODELS)) \
	    $(POWER_PART_SOURCES) $(POWER_TOP_SOURCES) $(POWER_BENCH) checks/power/trace.vlt --Mdir $(POWER_OUT)/obj -o workload \
	    > $(POWER_OUT)/build.log 2>&1 || (tail -20 $(POWER_OUT)/build.log; exit 1)

POWER_ARGS = --part-netlist $(PART_FINAL) --top-netlist $(TOP_FINAL) \
    --part-spef $(subst CORNER,$(POWER_CORNER),$(PART_SPEF)) --top-spef $(subst CORNER,$(POWER_CORNER),$(TOP_SPEF)) \
    --part-sdc constraints/tracker_part.func.sdc --top-sdc constraints/tracker_top.func.sdc \
    --part-libs "$(POWER_PART_LIBS)" --top-libs "$(POWER_TOP_LIBS)" --part-lefs "$(POWER_PART_LEFS)" \
    --top-lefs "$(POWER_TOP_LEFS)" --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)

check-idle-power: $(POWER_OUT)/obj/workload
	PLATFORM_DIR=$(ASAP7) python3 checks/idle_power.py --sim $(POWER_OUT)/obj/workload --out $(POWER_OUT) $(POWER_ARGS) \
	    --signoff-part $(SIGNOFF_PART)/report.json --signoff-top $(SIGNOFF_TOP)/report.json \
	    $(if $(filter rtl,$(POWER_TOP)),--partitions-only) $(if $(filter rtl,$(POWER_PART)),--top-only)

# Each check on its bad input: it must fail, with its own verdict line
TEST_OUT = $(CHECKS_OUT)/test
expect_fail = if $(1) > $(TEST_OUT)/$(2).log 2>&1; then echo "$(2): passed on its bad input"; exit 1; fi; \
    grep -E "$(3)" $(TEST_OUT)/$(2).log || (echo "$(2): failed for another reason"; tail -5 $(TEST_OUT)/$(2).log; exit 1)

test-own-checks: $(CHECKS_OUT)/cells/cells.v
	@rm -rf $(TEST_OUT) && mkdir -p $(TEST_OUT)/rtl
	@echo "four-state reset with the root gate's resets taken out"
	@cp rtl/* $(TEST_OUT)/rtl/ && patch -s -p1 -d $(TEST_OUT) < tests/cases/fourstate/root_gate.patch
	@$(call expect_fail,$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-fourstate CHECKS_OUT=$(TEST_OUT) \
	    FOURSTATE_RTL=$(TEST_OUT)/rtl FOURSTATE_CASES="part.plain top.gates_off",fourstate,^FAIL fourstate)
	@echo "scan with a chain tied low"
	@$(call expect_fail,python3 checks/scan_chains.py trace --netlist tests/cases/scan/chain_cut.v --module tracker_part \
	    --chains 8 --cells $(CHECKS_OUT)/cells/cells.v --out $(TEST_OUT)/scan_cut,scan_cut,^FAIL scan: .*cannot be traced)
	@echo "scan with one flop's scan enable tied low"
	@$(call expect_fail,$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) scan-fixture CHECKS_OUT=$(CHECKS_OUT),scan_enable,^FAIL scan: .*do not shift)
	@echo "SLVT share on a netlist with 60% SLVT"
	@$(call expect_fail,python3 checks/vt_share.py --part tests/cases/vt/tracker_part.v --top tests/cases/vt/tracker_top.v,vt,^FAIL vt: SLVT share over)
	@echo "IR drop on reports whose drops add to over the limit"
	@$(call expect_fail,python3 checks/ir_drop.py --part tests/cases/ir/tracker_part --top tests/cases/ir/tracker_top \
	    --maps $(TEST_OUT)/ir,ir,^FAIL ir: worst rail)
	@echo "IR drop on reports whose power is the whole run's average"
	@$(call expect_fail,python3 checks/ir_drop.py --part tests/cases/ir/whole_run/tracker_part \
	    --top tests/cases/ir/whole_run/tracker_top --maps $(TEST_OUT)/ir_whole,ir_whole,^FAIL ir: .*not at the peak)
	@echo "idle power with the sustained activity as the idle one"
	@$(call expect_fail,PLATFORM_DIR=$(ASAP7) python3 checks/idle_power.py --out $(TEST_OUT)/power $(POWER_ARGS) \
	    --sustain-activity $(POWER_OUT)/sustain.saif --idle-activity $(POWER_OUT)/sustain.saif,idle_power,^FAIL idle power: idle standard-cell power)
	@echo "flat timing with the core period cut to 500 ps"
	@$(call expect_fail,$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-flat-timing CHECKS_OUT=$(TEST_OUT) \
	    FLAT_MODES=func=tests/cases/flat_timing/tracker_top.func.short.sdc FLAT_CORNERS=SS,flat_timing,^FAIL flat timing: worst slack)
	@echo "partition views against flat timing, with the fast view's hold checks 30 ps looser"
	@mkdir -p $(TEST_OUT)/views
	@python3 tests/cases/view_timing/looser_hold.py $(PART_VIEWS)/tracker_part_fast.lib $(TEST_OUT)/views/tracker_part_fast.lib
	@$(call expect_fail,$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-view-timing CHECKS_OUT=$(TEST_OUT) \
	    PART_VIEWS=$(TEST_OUT)/views VIEW_MODES=func=constraints/tracker_top.func.sdc VIEW_SETUP_CORNERS=,view_timing,^FAIL view timing: the view stands above)
	@grep -E "^  [a-z_]+ +u_part[0-3] +[-0-9.]+ +[-0-9.]+ +[2-9][0-9]\.[0-9]{2} .*<$$" $(TEST_OUT)/view_timing.log
	@echo "flat timing with the partition's parasitics cut short"
	@python3 tests/cases/flat_timing/bad_spef.py cut $(subst CORNER,SS,$(PART_SPEF)) $(TEST_OUT)/tracker_part_SS.cut.spef
	@$(call expect_fail,$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-flat-timing CHECKS_OUT=$(TEST_OUT) \
	    PART_SPEF=$(TEST_OUT)/tracker_part_CORNER.cut.spef FLAT_CORNERS=SS,flat_spef_cut,^FAIL flat timing: cannot stitch the parasitics: .*cut short)
	@echo "flat timing without the partition's clock net"
	@python3 tests/cases/flat_timing/bad_spef.py drop $(subst CORNER,SS,$(PART_SPEF)) $(TEST_OUT)/tracker_part_SS.drop.spef
	@$(call expect_fail,$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-flat-timing CHECKS_OUT=$(TEST_OUT) \
	    PART_SPEF=$(TEST_OUT)/tracker_part_CORNER.drop.spef FLAT_MODES=func=constraints/tracker_top.func.sdc FLAT_CORNERS=SS,flat_spef_drop,^FAIL flat timing: parasitics missing)
	@grep -E "partition pins without a net in the partition SPEF: 4," $(TEST_OUT)/flat_spef_drop.log
	@echo "top Liberty view with its output arcs 100 ps faster"
	@python3 tests/cases/top_liberty/faster.py $(subst CORNER,slow,$(TOP_LIBERTY)) $(TEST_OUT)/tracker_top_slow.faster.lib
	@$(call expect_fail,$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-top-liberty CHECKS_OUT=$(TEST_OUT) \
	    TOP_LIBERTY=$(TEST_OUT)/tracker_top_CORNER.faster.lib TOP_LIBERTY_CORNERS=SS=slow,top_liberty,^SS +[0-9]+ +[0-9]+ +-1[0-9][0-9]\.)
	@grep -E "^FAIL top liberty: .* faster than the flat run" $(TEST_OUT)/top_liberty.log
	@echo "PASS test-own-checks: every check failed on its bad input"

# The scan testbench on the fixture with a flop that never sees scan_en
scan-fixture: $(CHECKS_OUT)/cells/cells.v
	$(call scan_level,$(TEST_OUT)/scan_enable,--netlist tests/cases/scan/enable_cut.v --module tracker_part --chains 8,tests/cases/scan/enable_cut.v)
	python3 checks/scan_chains.py judge --log $(TEST_OUT)/scan_enable/run.log --chains 8 --level tracker_part
