# Simulation targets

VERILATOR ?= verilator
POPPY ?= poppy
SIM_BUILD ?= build/sim
SIM_JOBS ?= 3
SIM_PERIOD_NS ?= 0.8889
# The revision's patched copy (SOURCE in the Makefile)
RTL_FILES ?= $(SOURCE_RTL) $(filter $(SOURCE)/tb/macros/%.v,$(SOURCE_FILES)) $(SOURCE)/tb/cells/ICGx1_ASAP7_75t_R.v
BENCH_FILES ?= $(SOURCE)/tb/tb_tracker_pkg.sv $(SOURCE)/tb/tb_top.sv
PART_BENCH_FILES ?= $(SOURCE)/tb/tb_tracker_pkg.sv $(SOURCE)/tb/tb_part.sv
SIM_INCLUDE ?= -I$(SOURCE)/rtl
LANES_VALUES ?= 4 9
LANES_RUN ?= test=min_block

# Bench runs, with commas between the plusargs of one run
BENCH_RUNS ?= test=workload test=reset_core test=reset_ahb test=min_block test=converge \
  test=rotation,axis=2 test=rotation,axis=3 test=idle_gaps test=registers test=history \
  test=random,seed=1 test=tracking
PART_BENCH_RUNS ?= seed=1 seed=2

comma := ,
run_args = $(addprefix +,$(subst $(comma), ,$(1))) +period_ns=$(SIM_PERIOD_NS)
# Build the C++ without optimization. The bench's test sequence becomes one very large
# coroutine, and at the default optimization its compile took 27 minutes instead of one.
VERILATOR_CXX ?= OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0
VERILATOR_FLAGS = --binary --timing -j $(SIM_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top $(SIM_INCLUDE) -MAKEFLAGS "$(VERILATOR_CXX)"

# Check the last line of each log that the simulator did not write itself
define judge_logs
	@pass=0; fail=0; \
	for log in $(1); do \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    pass=$$((pass + 1)); echo "PASS $$log"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL $$log: $$last"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
endef

.PHONY: bench bench-build bench-poppy bench-lanes

$(SIM_BUILD)/verilator/tb: $(RTL_FILES) $(BENCH_FILES)
	@echo "Building the bench in $(SIM_BUILD)/verilator"
	@mkdir -p $(SIM_BUILD)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) $(RTL_FILES) $(BENCH_FILES) --Mdir $(SIM_BUILD)/verilator -o tb \
	  > $(SIM_BUILD)/verilator/build.log 2>&1 || (tail -n 40 $(SIM_BUILD)/verilator/build.log; exit 1)

# Partition bench, with the partition alone as its design
$(SIM_BUILD)/verilator_part/tb: $(RTL_FILES) $(PART_BENCH_FILES)
	@echo "Building the partition bench in $(SIM_BUILD)/verilator_part"
	@mkdir -p $(SIM_BUILD)/verilator_part
	$(VERILATOR) $(subst --top-module tb_top,--top-module tb_part,$(VERILATOR_FLAGS)) $(RTL_FILES) \
	  $(PART_BENCH_FILES) --Mdir $(SIM_BUILD)/verilator_part -o tb > $(SIM_BUILD)/verilator_part/build.log 2>&1 \
	  || (tail -n 40 $(SIM_BUILD)/verilator_part/build.log; exit 1)

bench-build: $(SIM_BUILD)/verilator/tb $(SIM_BUILD)/verilator_part/tb

bench: $(SIM_BUILD)/verilator/tb $(SIM_BUILD)/verilator_part/tb
	@mkdir -p $(SIM_BUILD)/logs
	@$(foreach run,$(BENCH_RUNS),echo "Running $(run)"; \
	  $(SIM_BUILD)/verilator/tb $(call run_args,$(run)) > $(SIM_BUILD)/logs/$(run).log 2>&1; \
	  grep -v '^- ' $(SIM_BUILD)/logs/$(run).log | tail -n 1;)
	@$(foreach run,$(PART_BENCH_RUNS),echo "Running the partition bench, $(run)"; \
	  $(SIM_BUILD)/verilator_part/tb $(call run_args,$(run)) > $(SIM_BUILD)/logs/part-$(run).log 2>&1; \
	  grep -v '^- ' $(SIM_BUILD)/logs/part-$(run).log | tail -n 1;)
	$(call judge_logs,$(foreach run,$(BENCH_RUNS),$(SIM_BUILD)/logs/$(run).log) \
	  $(foreach run,$(PART_BENCH_RUNS),$(SIM_BUILD)/logs/part-$(run).log))

# Team simulator, one run at a time
bench-poppy: $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(SIM_BUILD)/poppy
	@printf '%s\n' $(SIM_INCLUDE) --timescale 1ns/1ps $(RTL_FILES) $(BENCH_FILES) > $(SIM_BUILD)/poppy/files.f
	@$(foreach run,$(BENCH_RUNS),echo "Running $(run) in the team simulator"; \
	  $(POPPY) sim -f $(SIM_BUILD)/poppy/files.f --top tb_top --seed 1 --cache $(SIM_BUILD)/poppy/cache \
	    $(call run_args,$(run)) > $(SIM_BUILD)/poppy/$(run).log 2>&1; \
	  grep -v '^- ' $(SIM_BUILD)/poppy/$(run).log | tail -n 1;)
	$(call judge_logs,$(foreach run,$(BENCH_RUNS),$(SIM_BUILD)/poppy/$(run).log))

# Same bench at the other lane counts
$(SIM_BUILD)/lanes%/tb: $(RTL_FILES) $(BENCH_FILES)
	@echo "Building the bench with TRACKER_LANES=$*"
	@mkdir -p $(SIM_BUILD)/lanes$*
	$(VERILATOR) $(VERILATOR_FLAGS) +define+TRACKER_LANES=$* $(RTL_FILES) $(BENCH_FILES) \
	  --Mdir $(SIM_BUILD)/lanes$* -o tb > $(SIM_BUILD)/lanes$*/build.log 2>&1 \
	  || (tail -n 40 $(SIM_BUILD)/lanes$*/build.log; exit 1)

bench-lanes: $(foreach lanes,$(LANES_VALUES),$(SIM_BUILD)/lanes$(lanes)/tb)
	@$(foreach lanes,$(LANES_VALUES),echo "Running $(LANES_RUN) with TRACKER_LANES=$(lanes)"; \
	  $(SIM_BUILD)/lanes$(lanes)/tb $(call run_args,$(LANES_RUN)) > $(SIM_BUILD)/lanes$(lanes)/run.log 2>&1; \
	  grep -v '^- ' $(SIM_BUILD)/lanes$(lanes)/run.log | tail -n 1;)
	$(call judge_logs,$(foreach lanes,$(LANES_VALUES),$(SIM_BUILD)/lanes$(lanes)/run.log))
