# the project's own checks beside the sign-off command; the simulator's
# command lines are in tools/checks.mk

CHECK_DIR := build/checks

PYTHON ?= python3 -B

# Each level is checked at its latest stage: the final database once the
# layout writes it, the placed one until then. The checks judge the layout's
# outputs as they stand and never rebuild them, so they name them by absolute
# path, for which the flow has no rules.
BUILT := $(CURDIR)
PART_CHECK_STAGE ?= $(if $(wildcard $(PART_DIR)/final.def),final,4_place)
TOP_CHECK_STAGE ?= $(if $(wildcard $(TOP_DIR)/final.def),final,4_place)
PART_CHECK_DEF ?= $(BUILT)/$(PART_DIR)/$(PART_CHECK_STAGE).def
PART_CHECK_NETLIST ?= $(BUILT)/$(PART_DIR)/$(PART_CHECK_STAGE).v
PART_CHECK_DATABASE ?= $(BUILT)/$(PART_DIR)/$(PART_CHECK_STAGE).odb
TOP_CHECK_DEF ?= $(BUILT)/$(TOP_DIR)/$(TOP_CHECK_STAGE).def
TOP_CHECK_NETLIST ?= $(BUILT)/$(TOP_DIR)/$(TOP_CHECK_STAGE).v
# the partition's abstract that the top was built with
PART_CHECK_LEF ?= $(BUILT)/$(TOP_PART_LEF)

# parasitics of the final stage, one file a corner and level
CHECK_CORNERS := slow fast
PART_CHECK_SPEF = $(if $(filter final,$(PART_CHECK_STAGE)),$(BUILT)/$(PART_DIR)/final_$(1).spef)
TOP_CHECK_SPEF = $(if $(filter final,$(TOP_CHECK_STAGE)),$(BUILT)/$(TOP_DIR)/final_$(1).spef)

# the kit's Liberty as the flow copied it, at each corner
CHECK_KIT_LIBS := $(addprefix $(BUILT)/,$(KIT_LIBS))
CHECK_KIT_LIBS_FAST := $(addprefix $(BUILT)/,$(KIT_LIBS_FAST))
CHECK_KIT_LIBS_TYPICAL := $(addprefix $(BUILT)/,$(call corner_libs,typical))
CHECK_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
CHECK_LIBS := $(filter %_INVBUF_RVT_SS_nldm_220122.lib %_SEQ_RVT_SS_nldm_220123.lib \
  %_INVBUF_LVT_SS_nldm_220122.lib %_SEQ_LVT_SS_nldm_220123.lib \
  %_INVBUF_SLVT_SS_nldm_220122.lib %_SEQ_SLVT_SS_nldm_220123.lib,$(CHECK_KIT_LIBS))

.PHONY: checks checks-bad-inputs scan-description scan-shift scan-shift-partition scan-shift-top \
  four-state bist-netlist flat-timing
checks: check-top-sources scan-description scan-shift four-state bist-netlist flat-timing targets report-gate-enables

# chain and TAP descriptions for product test
PART_HANDOFF := $(PART_DIR)/handoff
TOP_HANDOFF := $(TOP_DIR)/handoff
DESCRIPTION_SCRIPTS := scripts/write_scan_description.py scripts/layout_db.py

scan-description: $(PART_HANDOFF)/scan_chains.txt $(TOP_HANDOFF)/scan_chains.txt

$(PART_HANDOFF)/scan_chains.txt: $(PART_CHECK_DEF) $(CHECK_LIBS) $(DESCRIPTION_SCRIPTS)
	$(PYTHON) scripts/write_scan_description.py --def $(PART_CHECK_DEF) --lef $(CHECK_LEFS) \
	  --lib $(CHECK_LIBS) --out $(@D)

$(TOP_HANDOFF)/scan_chains.txt $(TOP_HANDOFF)/tap.txt &: $(TOP_CHECK_DEF) $(PART_CHECK_DEF) $(PART_CHECK_LEF) \
  $(CHECK_LIBS) $(DESCRIPTION_SCRIPTS) doc/interface.rst
	$(PYTHON) scripts/write_scan_description.py --def $(TOP_CHECK_DEF) --block $(PART)=$(PART_CHECK_DEF) \
	  --lef $(CHECK_LEFS) $(PART_CHECK_LEF) --lib $(CHECK_LIBS) --interface doc/interface.rst --out $(@D)

# cell models for netlist simulation, from the kit's Liberty
GATE_MODELS := $(CHECK_DIR)/cells/cells.v tb/gate_cells.v rtl/models/fakeregfile_128x64.v

# the file is rewritten only when its content changes, so that an unchanged
# library does not rebuild every netlist simulation
$(CHECK_DIR)/cells/cells.v: $(CHECK_KIT_LIBS) scripts/gate_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/gate_models.py --lib $(CHECK_KIT_LIBS) --lef $(CELL_LEFS) --out $@

include tools/checks.mk

# scan shift through every chain of each level's netlist
scan-shift: scan-shift-partition scan-shift-top

PART_NETLIST_FILES = $(GATE_MODELS) $(PART_CHECK_NETLIST)
TOP_NETLIST_FILES = $(GATE_MODELS) $(PART_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
TOP_NETLIST_TB := $(addprefix tb/,top_netlist.sv scan_shift_body.svh tap_access.svh tatting_fce_ports.svh)

# $(1) run folder, $(2) description, $(3) files, $(4) harness
define shift_check
	@mkdir -p $(1)
	@printf '%s\n' $(3) $(4) > $(1)/files.f
	$(PYTHON) scripts/scan_shift.py stimulus --description $(2) --stimulus $(1)/stimulus.txt
	$(call check_sim,$(1)/files.f,$(basename $(notdir $(4))),+cycles=$$(cat $(1)/stimulus.txt.cycles) \
	  +stimulus=$(1)/stimulus.txt +response=$(1)/response.txt,$(1)/run.log) || { tail -n 20 $(1)/run.log; exit 1; }
	$(PYTHON) scripts/scan_shift.py check --description $(2) --stimulus $(1)/stimulus.txt \
	  --response $(1)/response.txt
endef

scan-shift-partition: $(GATE_MODELS) $(PART_HANDOFF)/scan_chains.txt tb/scan_shift_partition.sv tb/scan_shift_body.svh
	$(call shift_check,$(CHECK_DIR)/scan_partition,$(PART_HANDOFF)/scan_chains.txt,$(PART_NETLIST_FILES),tb/scan_shift_partition.sv)

scan-shift-top: $(GATE_MODELS) $(TOP_HANDOFF)/scan_chains.txt $(TOP_NETLIST_TB)
	$(call shift_check,$(CHECK_DIR)/scan_top,$(TOP_HANDOFF)/scan_chains.txt,$(TOP_NETLIST_FILES),tb/top_netlist.sv)

# four-state run of the RTL top: no control output unknown after reset
FOUR_STATE_FILES := $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/part/*.v)) \
  $(sort $(wildcard rtl/top/*.v)) rtl/models/asap7_cells.v rtl/models/fakeregfile_128x64.v \
  tb/four_state_top.sv

four-state:
	@mkdir -p $(CHECK_DIR)/four_state
	@printf '%s\n' $(FOUR_STATE_FILES) > $(CHECK_DIR)/four_state/files.f
	$(call check_sim,$(CHECK_DIR)/four_state/files.f,four_state_top,,$(CHECK_DIR)/four_state/run.log) \
	  || { cat $(CHECK_DIR)/four_state/run.log; exit 1; }
	@grep -E '^(FIGURE|PASS|FAIL)' $(CHECK_DIR)/four_state/run.log
	@grep -qx PASS $(CHECK_DIR)/four_state/run.log

# memory BIST through the TAP on the top's netlist with the partitions' netlists
BIST_DIR := $(CHECK_DIR)/bist

bist-netlist: $(GATE_MODELS) $(TOP_NETLIST_TB)
	@mkdir -p $(BIST_DIR)
	@printf '%s\n' $(TOP_NETLIST_FILES) tb/top_netlist.sv > $(BIST_DIR)/files.f
	$(call check_sim,$(BIST_DIR)/files.f,top_netlist,+bist,$(BIST_DIR)/run.log) || { tail -n 20 $(BIST_DIR)/run.log; exit 1; }
	@grep -E '^(bist_status|partition|FIGURE|PASS|FAIL)' $(BIST_DIR)/run.log
	@grep -qx PASS $(BIST_DIR)/run.log

# timing across the hierarchy, every mode at both corners
FLAT_MODES := func shift capture bist
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))
CHECK_LIBS_slow := $(CHECK_KIT_LIBS) $(MACRO_LIBS)
CHECK_LIBS_fast := $(CHECK_KIT_LIBS_FAST) $(MACRO_LIBS)

# $(1) mode, $(2) corner, $(3) constraints, $(4) report
flat_timing_env = MODE=$(1) CORNER=$(2) MODE_SDC=$(3) REPORT=$(4) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
  LIB_FILES="$(CHECK_LIBS_$(2))" PLATFORM_DIR=$(PLATFORM_DIR) \
  PART_NETLIST=$(PART_CHECK_NETLIST) TOP_NETLIST=$(TOP_CHECK_NETLIST) \
  PART_SPEF=$(call PART_CHECK_SPEF,$(2)) TOP_SPEF=$(call TOP_CHECK_SPEF,$(2)) \
  CLOCK_TREE_BUILT=$(if $(filter final,$(TOP_CHECK_STAGE)),1,0)

flat-timing: $(foreach run,$(FLAT_RUNS),$(CHECK_DIR)/flat_timing/$(run).log)
	@grep -h '^FIGURE' $^
	@failed=0; for log in $^; do grep -qx PASS $$log || { echo "failed: $$log"; failed=1; }; done; \
	  if [ $$failed = 0 ]; then echo PASS; else echo FAIL; exit 1; fi

$(CHECK_DIR)/flat_timing/%.log: PNR_THREADS := 4
$(CHECK_DIR)/flat_timing/%.log: $(PART_CHECK_NETLIST) $(TOP_CHECK_NETLIST) scripts/flat_timing.tcl \
  $(wildcard constraints/$(TOP)/*) $(CHECK_KIT_LIBS) $(CHECK_KIT_LIBS_FAST)
	@mkdir -p $(@D)
	@echo "flat timing $*: $(PART_CHECK_NETLIST) in $(TOP_CHECK_NETLIST), report $(@D)/$*.rpt"
	@$(call flat_timing_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/$(TOP)/$(word 1,$(subst _, ,$*)).sdc,$(@D)/$*.rpt) \
	  $(PNR_RUN) scripts/flat_timing.tcl > $@.run 2>&1; status=$$?; \
	  grep -E '^(FIGURE|PASS|FAIL|flat timing)' $@.run > $@; cat $@; \
	  [ $$status = 0 ] && grep -qx PASS $@ || { echo FAIL >> $@; tail -n 5 $@.run; exit 0; }

# targets of the specification that the sign-off command does not measure
TARGET_LEFS := $(CHECK_LEFS) $(PART_CHECK_LEF)
TARGETS := target-utilization target-channels target-slvt target-chains target-scan-wiring \
  target-ir-drop target-m6-bands
.PHONY: targets $(TARGETS) shift-power

# each target runs to its verdict, and the group fails if any failed
targets:
	@failed=""; for target in $(TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	  if [ -z "$$failed" ]; then echo "targets PASS"; else echo "targets FAIL:$$failed"; exit 1; fi

target-utilization: $(PART_CHECK_DEF)
	$(PYTHON) scripts/targets.py utilization --def $(PART_CHECK_DEF) --lef $(TARGET_LEFS)

target-channels: $(TOP_CHECK_DEF) $(PART_CHECK_LEF)
	$(PYTHON) scripts/targets.py channels --def $(TOP_CHECK_DEF) --lef $(TARGET_LEFS)

target-slvt: $(PART_CHECK_DEF) $(TOP_CHECK_DEF) $(PART_CHECK_LEF)
	$(PYTHON) scripts/targets.py slvt --partition-def $(PART_CHECK_DEF) --top-def $(TOP_CHECK_DEF) --lef $(TARGET_LEFS)

target-chains: $(PART_HANDOFF)/scan_chains.txt $(TOP_HANDOFF)/scan_chains.txt
	$(PYTHON) scripts/targets.py chains --partition-chains $(PART_HANDOFF)/scan_chains.txt \
	  --top-chains $(TOP_HANDOFF)/scan_chains.txt

target-scan-wiring: $(PART_CHECK_DEF) $(TOP_CHECK_DEF) $(PART_CHECK_LEF)
	@status=0; \
	$(PYTHON) scripts/targets.py scan-wiring --def $(PART_CHECK_DEF) --lef $(TARGET_LEFS) || status=1; \
	$(PYTHON) scripts/targets.py scan-wiring --def $(TOP_CHECK_DEF) --lef $(TARGET_LEFS) || status=1; \
	exit $$status

target-m6-bands: $(PART_CHECK_DEF) $(TOP_CHECK_DEF) $(PART_CHECK_LEF)
	@status=0; \
	$(PYTHON) scripts/targets.py m6-bands --def $(PART_CHECK_DEF) --lef $(TARGET_LEFS) || status=1; \
	$(PYTHON) scripts/targets.py m6-bands --def $(TOP_CHECK_DEF) --lef $(TARGET_LEFS) || status=1; \
	exit $$status

# static drop of both levels at 1.25 times peak power, from the sign-off
# reports and the scan-shift power of the partition
SIGNOFF_REPORT = build/signoff/$(1)/report.json
SHIFT_POWER := $(CHECK_DIR)/shift_power/power.txt

target-ir-drop: $(SHIFT_POWER)
	$(PYTHON) scripts/targets.py ir-drop --partition-report $(call SIGNOFF_REPORT,$(PART)) \
	  --top-report $(call SIGNOFF_REPORT,$(TOP)) --shift-power $(SHIFT_POWER) --top-def $(TOP_CHECK_DEF)

# scan shift at 200 MHz on the partition's netlist, with the activity dumped
# for the power analysis at the typical corner
SHIFT_POWER_CYCLES := 200

shift-power: $(SHIFT_POWER)

$(SHIFT_POWER): PNR_THREADS := 4
$(SHIFT_POWER): $(GATE_MODELS) $(PART_HANDOFF)/scan_chains.txt tb/scan_shift_partition.sv tb/scan_shift_body.svh \
  $(PART_CHECK_DATABASE) scripts/shift_power.tcl
	@mkdir -p $(@D)
	@printf '%s\n' $(PART_NETLIST_FILES) tb/scan_shift_partition.sv > $(@D)/files.f
	$(PYTHON) scripts/scan_shift.py stimulus --description $(PART_HANDOFF)/scan_chains.txt --stimulus $(@D)/stimulus.txt
	start=$$(awk '/^length/ { if ($$2 > longest) longest = $$2 } END { print longest }' $(PART_HANDOFF)/scan_chains.txt); \
	$(call check_sim,$(@D)/files.f,scan_shift_partition,+cycles=$$((start + $(SHIFT_POWER_CYCLES))) \
	  +stimulus=$(@D)/stimulus.txt +response=$(@D)/response.txt +vcd=$(@D)/shift.vcd +vcd_start=$$start,$(@D)/run.log) \
	  || { tail -n 20 $(@D)/run.log; exit 1; }
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIB_FILES="$(CHECK_KIT_LIBS_TYPICAL) $(MACRO_LIBS)" DATABASE=$(PART_CHECK_DATABASE) \
	  MODE_SDC=constraints/$(PART)/shift.sdc SPEF=$(call PART_CHECK_SPEF,typical) \
	  SCOPE=$(SHIFT_POWER_SCOPE) VCD=$(@D)/shift.vcd REPORT=$(@D)/report_power.txt LEVEL=partition \
	  $(PNR_RUN) scripts/shift_power.tcl > $(@D)/power.log 2>&1 || { tail -n 20 $(@D)/power.log; exit 1; }
	grep -E '^(shift power|FIGURE|PASS|FAIL)' $(@D)/power.log > $@.next
	rm -f $(@D)/shift.vcd
	mv $@.next $@
	cat $@

# Every check is shown to fail on a bad input from tests/cases. This target
# passes when each of them fails.
BAD_RUN_DIR := $(CHECK_DIR)/bad_inputs
BAD_DEF := tests/cases/bad_partition.def

# $(1) name, $(2) command that must fail; the figures it printed are shown
define must_fail
	@printf '%-20s ' $(1); if { $(2); } > $(BAD_RUN_DIR)/$(1).log 2>&1; then \
	  echo "passed, but must fail"; exit 1; else echo "failed as it must: \
	  $$(cat $(BAD_RUN_DIR)/$(1).log $(BAD_RUN_DIR)/$(1)/run.log 2>/dev/null | grep '^FIGURE\|: ' | tail -n 2 \
	  | tr '\n' ' ' | cut -c1-160)"; fi
endef

checks-bad-inputs: $(CHECK_DIR)/scan_partition/response.txt $(TOP_HANDOFF)/scan_chains.txt $(PART_CHECK_LEF) $(CHECK_LIBS)
	@mkdir -p $(BAD_RUN_DIR)
	sed '3s/[0-9]\.[0-9]*\]/9.999]/' $(SOURCES_COPY) > $(BAD_RUN_DIR)/sources_moved.toml
	$(call must_fail,check-top-sources,cmp $(TOP_DIR)/reports/bump_sources.toml $(BAD_RUN_DIR)/sources_moved.toml)
	$(call must_fail,scan-description,$(PYTHON) scripts/write_scan_description.py --def $(BAD_DEF) \
	  --lef $(CHECK_LEFS) --lib $(CHECK_LIBS) --out $(BAD_RUN_DIR)/description)
	$(call must_fail,scan-shift,$(PYTHON) scripts/scan_shift.py check --description tests/cases/scan_chains_unbalanced.txt \
	  --stimulus $(CHECK_DIR)/scan_partition/stimulus.txt --response $(CHECK_DIR)/scan_partition/response.txt)
	@mkdir -p $(BAD_RUN_DIR)/four-state
	@printf '%s\n' $(filter-out rtl/top/fce_export.v,$(FOUR_STATE_FILES)) tests/cases/fce_export_unreset.v \
	  > $(BAD_RUN_DIR)/four-state/files.f
	$(call must_fail,four-state,$(call check_sim,$(BAD_RUN_DIR)/four-state/files.f,four_state_top,,$(BAD_RUN_DIR)/four-state/run.log) \
	  && grep -qx PASS $(BAD_RUN_DIR)/four-state/run.log)
	$(call must_fail,flat-timing,$(call flat_timing_env,func,slow,tests/cases/flat_timing_late_decisions.sdc,$(BAD_RUN_DIR)/flat_timing.rpt) \
	  PNR_THREADS=4 $(PNR_RUN) scripts/flat_timing.tcl)
	$(call must_fail,target-utilization,$(PYTHON) scripts/targets.py utilization --def $(BAD_DEF) --lef $(TARGET_LEFS))
	$(call must_fail,target-channels,$(PYTHON) scripts/targets.py channels --def tests/cases/bad_top.def --lef $(TARGET_LEFS))
	$(call must_fail,target-slvt,$(PYTHON) scripts/targets.py slvt --partition-def $(BAD_DEF) --top-def $(TOP_CHECK_DEF) \
	  --lef $(TARGET_LEFS))
	$(call must_fail,target-chains,$(PYTHON) scripts/targets.py chains --partition-chains tests/cases/scan_chains_unbalanced.txt \
	  --top-chains $(TOP_HANDOFF)/scan_chains.txt)
	$(call must_fail,target-scan-wiring,$(PYTHON) scripts/targets.py scan-wiring --def $(BAD_DEF) --lef $(TARGET_LEFS))
	$(call must_fail,target-ir-drop,$(PYTHON) scripts/targets.py ir-drop --partition-report tests/cases/signoff_report_high_drop.json \
	  --top-report tests/cases/signoff_report_high_drop.json --top-def tests/cases/bad_top.def)
	$(call must_fail,target-ir-drop-share,$(PYTHON) scripts/targets.py ir-drop \
	  --partition-report tests/cases/signoff_report_partition_share.json \
	  --top-report tests/cases/signoff_report_partition_share.json --top-def tests/cases/bad_top.def)
	$(call must_fail,gate-enables,$(MAKE) --no-print-directory gate-enable-partition MODE=func CORNER=slow \
	  GATE_ENABLE_DIR=$(BAD_RUN_DIR)/gate_enables GATE_ENABLE_SDC=tests/cases/gate_enable_late.sdc)
	$(call must_fail,target-m6-bands,$(PYTHON) scripts/targets.py m6-bands --def $(BAD_DEF) --lef $(TARGET_LEFS))
	@echo "every check failed on its bad input: PASS"

# BIST must report the stuck bit of a faulty SRAM model; a long netlist run
.PHONY: bist-bad-input
bist-bad-input: $(GATE_MODELS) $(TOP_NETLIST_TB) tests/cases/fakeregfile_128x64_stuck.v
	@mkdir -p $(BAD_RUN_DIR)/bist-netlist
	@printf '%s\n' $(filter-out rtl/models/fakeregfile_128x64.v,$(TOP_NETLIST_FILES)) \
	  tests/cases/fakeregfile_128x64_stuck.v tb/top_netlist.sv > $(BAD_RUN_DIR)/bist-netlist/files.f
	$(call must_fail,bist-netlist,$(call check_sim,$(BAD_RUN_DIR)/bist-netlist/files.f,top_netlist,+bist,$(BAD_RUN_DIR)/bist-netlist/run.log) \
	  && grep -qx PASS $(BAD_RUN_DIR)/bist-netlist/run.log)
	@grep -E '^(bist_status|FIGURE)' $(BAD_RUN_DIR)/bist-netlist/run.log

$(CHECK_DIR)/scan_partition/response.txt:
	$(MAKE) --no-print-directory scan-shift-partition

# Planted faults. Each plant is applied once to its own copy in build/plants,
# and passes only when its check fails there on a verdict. A plant that does
# not apply, or a run that ends without a verdict, fails the target.
PLANT_DIR := build/plants
PLANT_SOURCES := Makefile mk tools rtl tb model tests scripts
PLANT_NETLIST ?= $(PART_CHECK_NETLIST)
PLANT_CHAINS ?= $(PART_HANDOFF)/scan_chains.txt
PLANTS := stage-gate-beat-valid sram-gate-late register-gate-no-test-enable axi-ready-behind-flag
.PHONY: plant-faults $(addprefix plant-,$(PLANTS))

plant-faults:
	@failed=""; for plant in $(PLANTS); do \
	  $(MAKE) --no-print-directory plant-$$plant || failed="$$failed $$plant"; done; \
	  if [ -z "$$failed" ]; then echo "plant-faults PASS"; else echo "plant-faults FAIL:$$failed"; exit 1; fi

# $(1) plant, $(2) bench run; the bench is built in the copy before the run,
# so that a copy that does not build is never taken for a failed run
define plant_bench
	@rm -rf $(PLANT_DIR)/$(1)
	@mkdir -p $(PLANT_DIR)/$(1)
	@cp -r $(PLANT_SOURCES) $(PLANT_DIR)/$(1)
	patch -d $(PLANT_DIR)/$(1) -p1 --fuzz=0 --batch --no-backup-if-mismatch < tests/cases/plants/$(1).patch
	$(MAKE) --no-print-directory -C $(PLANT_DIR)/$(1) $(BENCH_DIR)/verilator/sim
	@echo "plant $(1): bench run $(2)"
	@$(MAKE) --no-print-directory -C $(PLANT_DIR)/$(1) bench-one TEST=$(2) > $(PLANT_DIR)/$(1)/bench.log 2>&1 || true
	@log=$(PLANT_DIR)/$(1)/$(BENCH_DIR)/$(2).log; \
	  if $(call bench_verdict,$$log); then echo "plant $(1): bench run $(2) passed, but must fail"; exit 1; \
	  elif grep -q '^BENCH FAIL' $$log; then echo "plant $(1): bench run $(2) failed as it must"; \
	    grep -m 3 '^ERROR' $$log; \
	  else echo "plant $(1): bench run $(2) gave no verdict"; tail -n 5 $$log; exit 1; fi
endef

plant-stage-gate-beat-valid:
	$(call plant_bench,stage-gate-beat-valid,aging)

plant-sram-gate-late:
	$(call plant_bench,sram-gate-late,workload)

plant-axi-ready-behind-flag:
	$(call plant_bench,axi-ready-behind-flag,axi)

# a register clock gate whose test enable is tied low, planted in a copy of the
# routed netlist; the shift must run to its end and the chain check must fail
PLANT_SHIFT_DIR := $(PLANT_DIR)/register-gate-no-test-enable

plant-register-gate-no-test-enable: $(GATE_MODELS) $(PLANT_NETLIST) $(PLANT_CHAINS) tb/scan_shift_partition.sv \
  tb/scan_shift_body.svh tests/cases/plants/register_gate_no_test_enable.py
	@rm -rf $(PLANT_SHIFT_DIR)
	@mkdir -p $(PLANT_SHIFT_DIR)
	$(PYTHON) tests/cases/plants/register_gate_no_test_enable.py --netlist $(PLANT_NETLIST) \
	  --out $(PLANT_SHIFT_DIR)/$(PART).v
	@printf '%s\n' $(GATE_MODELS) $(PLANT_SHIFT_DIR)/$(PART).v tb/scan_shift_partition.sv > $(PLANT_SHIFT_DIR)/files.f
	$(PYTHON) scripts/scan_shift.py stimulus --description $(PLANT_CHAINS) --stimulus $(PLANT_SHIFT_DIR)/stimulus.txt
	@echo "plant register-gate-no-test-enable: scan shift of the partition netlist"
	$(call check_sim,$(PLANT_SHIFT_DIR)/files.f,scan_shift_partition,+cycles=$$(cat $(PLANT_SHIFT_DIR)/stimulus.txt.cycles) \
	  +stimulus=$(PLANT_SHIFT_DIR)/stimulus.txt +response=$(PLANT_SHIFT_DIR)/response.txt,$(PLANT_SHIFT_DIR)/run.log) \
	  || { tail -n 20 $(PLANT_SHIFT_DIR)/run.log; exit 1; }
	@if $(PYTHON) scripts/scan_shift.py check --description $(PLANT_CHAINS) --stimulus $(PLANT_SHIFT_DIR)/stimulus.txt \
	  --response $(PLANT_SHIFT_DIR)/response.txt > $(PLANT_SHIFT_DIR)/check.log 2>&1; then \
	  echo "plant register-gate-no-test-enable: scan shift passed, but must fail"; exit 1; \
	  elif grep -q ' FAIL (' $(PLANT_SHIFT_DIR)/check.log; then \
	  echo "plant register-gate-no-test-enable: scan shift failed as it must"; grep ' FAIL (' $(PLANT_SHIFT_DIR)/check.log; \
	  else echo "plant register-gate-no-test-enable: scan shift gave no chain verdict"; cat $(PLANT_SHIFT_DIR)/check.log; exit 1; fi

# power of both levels by group, kind and unit, with the SRAMs' access rates,
# from the sign-off runs' power and activity files; the run names given here
# are written into the generated document
POWER_RUNS ?=
.PHONY: power-baseline
power-baseline: $(SHIFT_POWER)
	@test -n "$(POWER_RUNS)" || { echo "POWER_RUNS must name the partition's and the top's run, for example POWER_RUNS='p15 t16'"; exit 1; }
	$(PYTHON) scripts/power_baseline.py --partition build/signoff/$(PART) --partition-run $(word 1,$(POWER_RUNS)) \
	  --top build/signoff/$(TOP) --top-run $(word 2,$(POWER_RUNS)) --shift-power $(SHIFT_POWER) --out doc/power_baseline.rst

# the power window of the sign-off configurations: the full-load phase of the
# workload run, from a run of a probed copy of the bench
.PHONY: power-window
power-window:
	@mkdir -p $(CHECK_DIR)/power_window
	$(PYTHON) scripts/power_window.py --tb tb --out $(CHECK_DIR)/power_window \
	  --build "verilator $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -I{tb} $(filter-out tb/%,$(BENCH_FILES)) \
	    {tb}/$(BENCH_TOP).sv -Mdir $(CHECK_DIR)/power_window/obj -o sim" \
	  --run "$(CHECK_DIR)/power_window/obj/sim +test=workload +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS)"

# summary of the base's sign-off over the power window, for the power tables
# and the gate plan; the base's folders are only read
BASE_RUNS ?=
BASE_PARTITION ?=
BASE_TOP ?=
.PHONY: power-base-summary power-gate-plan
power-base-summary:
	@test -n "$(word 2,$(BASE_RUNS))" && test -n "$(BASE_PARTITION)" && test -n "$(BASE_TOP)" || \
	  { echo "BASE_RUNS must name the base's partition and top runs, BASE_PARTITION and BASE_TOP their folders"; exit 1; }
	$(PYTHON) scripts/power_baseline.py summary --partition $(BASE_PARTITION) --partition-run $(word 1,$(BASE_RUNS)) \
	  --top $(BASE_TOP) --top-run $(word 2,$(BASE_RUNS)) --out doc/power_base.json

# saving expected of each clock gate, from the base alone
power-gate-plan: doc/power_base.json
	$(PYTHON) scripts/power_baseline.py gate-plan --base doc/power_base.json --out doc/power_gate_plan.rst

# clock-gating checks of every gate by mode, setup at SS and hold at FF, on
# the final databases, one corner a session
GATE_ENABLE_DIR := $(CHECK_DIR)/gate_enables
GATE_ENABLE_RUNS := $(foreach level,partition top,$(foreach mode,$(PART_MODES),$(foreach corner,$(CHECK_CORNERS),$(level)_$(mode)_$(corner))))
gate_enable_env_partition = DESIGN=$(PART) BUILD_DIR=$(BUILT)/$(PART_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(MACRO_LEFS)" LIB_FILES="$(CHECK_LIBS_$(2))" SPEF=$(call PART_CHECK_SPEF,$(2)) \
  MODE_SDC=$(or $(GATE_ENABLE_SDC),constraints/$(PART)/$(1).sdc)
gate_enable_env_top = DESIGN=$(TOP) BUILD_DIR=$(BUILT)/$(TOP_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(PART_CHECK_LEF)" \
  LIB_FILES="$(CHECK_KIT_LIBS_$(2)) $(BUILT)/$(TOP_PART_VIEWS)/$(PART)_$(2).lib" \
  SPEF=$(call TOP_CHECK_SPEF,$(2)) MODE_SDC=constraints/$(TOP)/$(1).sdc
CHECK_KIT_LIBS_slow := $(CHECK_KIT_LIBS)
CHECK_KIT_LIBS_fast := $(CHECK_KIT_LIBS_FAST)

.PHONY: report-gate-enables
report-gate-enables:
	@mkdir -p $(GATE_ENABLE_DIR)
	@failed=0; for run in $(GATE_ENABLE_RUNS); do \
	  set -- $$(echo $$run | tr _ ' '); \
	  $(MAKE) --no-print-directory gate-enable-$$1 MODE=$$2 CORNER=$$3 || failed=1; done; \
	  if [ $$failed = 0 ]; then echo "gate enables PASS"; else echo "gate enables FAIL"; exit 1; fi

.PHONY: gate-enable-partition gate-enable-top
gate-enable-partition gate-enable-top: gate-enable-%:
	@mkdir -p $(GATE_ENABLE_DIR)
	@$(call gate_enable_env_$*,$(MODE),$(CORNER)) MODE=$(MODE) CORNER=$(CORNER) \
	  REPORT=$(GATE_ENABLE_DIR)/$*_$(MODE)_$(CORNER).rpt PNR_THREADS=4 \
	  $(PNR_RUN) scripts/gate_enables.tcl > $(GATE_ENABLE_DIR)/$*_$(MODE)_$(CORNER).log 2>&1; \
	  grep -E '^(FIGURE|PASS|FAIL|gate enables)' $(GATE_ENABLE_DIR)/$*_$(MODE)_$(CORNER).log; \
	  grep -qx PASS $(GATE_ENABLE_DIR)/$*_$(MODE)_$(CORNER).log
