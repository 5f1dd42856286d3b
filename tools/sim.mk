# testbench in Verilator and in the four-state simulator poppy

BENCH_DIR := build/bench
BENCH_TOP := tb_tatting_fce
BENCH_RUNS := workload resets domains hazards aging records axi tap scan clear clear_reset
BENCH_PERIOD_NS := 0.943
BENCH_JOBS := 4
BENCH_SEED := 1

BENCH_RTL := $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/part/*.v)) $(sort $(wildcard rtl/top/*.v))
BENCH_FILES := $(BENCH_RTL) rtl/models/asap7_cells.v rtl/models/fakeregfile_128x64.v \
  model/fce_ref_model.sv tb/tb_tatting_fce.sv
BENCH_INPUTS := $(BENCH_FILES) $(wildcard tb/*.svh) $(wildcard tests/cases/*)

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS)
POPPY_FLAGS := --threads $(BENCH_JOBS) --cache $(BENCH_DIR)/poppy/cache

# a run passes when its last line from the bench is BENCH PASS
define bench_verdict
grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1)
endef

.PHONY: bench bench-one bench-poppy

$(BENCH_DIR)/verilator/sim: $(BENCH_INPUTS)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Itb $(BENCH_FILES) -Mdir $(@D) -o sim \
	  > $(BENCH_DIR)/verilator_build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/verilator_build.log; false)

bench: $(BENCH_DIR)/verilator/sim
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $< +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	  if $(call bench_verdict,$(BENCH_DIR)/$$run.log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-10s %s %6.2f s\n' $$run $$verdict $$seconds; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log; \
	exit $$failed

bench-one: $(BENCH_DIR)/verilator/sim
	$< +test=$(TEST) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) | tee $(BENCH_DIR)/$(TEST).log
	@$(call bench_verdict,$(BENCH_DIR)/$(TEST).log)

$(BENCH_DIR)/poppy/files.f: $(BENCH_INPUTS)
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@

bench-poppy: $(BENCH_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  poppy sim -f $< -Itb --top $(BENCH_TOP) --seed $(BENCH_SEED) $(POPPY_FLAGS) \
	    +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/poppy/$$run.log 2>&1; \
	  if $(call bench_verdict,$(BENCH_DIR)/poppy/$$run.log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf '%-10s %s\n' $$run $$verdict; \
	done; \
	exit $$failed
