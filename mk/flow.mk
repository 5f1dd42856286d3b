# partition layout stages; the tools themselves are named in tools/synth.mk

# a failed step leaves no output that a later make would take as done
.DELETE_ON_ERROR:

PART := fce_partition
PART_DIR := build/$(PART)
PART_SCRIPTS := flow/$(PART)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PART_DIR)/lib
PNR_THREADS := 6

# sources
PART_RTL := $(sort $(wildcard rtl/part/*.v)) $(sort $(wildcard rtl/lib/*.v))
PART_MODES := func bist shift capture
PART_SDC := $(firstword $(wildcard constraints/$(PART)/func.sdc) $(PART_DIR)/clock_only.sdc)
PART_MODE_SDCS := $(wildcard $(foreach mode,$(PART_MODES),constraints/$(PART)/$(mode).sdc))
PART_CONSTRAINTS := $(sort $(PART_SDC) $(wildcard constraints/$(PART)/*))
COMMON_TCL := $(sort $(wildcard flow/common/*.tcl)) $(wildcard tools/pnr_options.tcl)

# kit views, slow corner
VT_TAGS := RVT LVT SLVT
KIT_LIB_NAMES := $(foreach vt,$(VT_TAGS), \
  asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122 \
  asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120 \
  asap7sc7p5t_AO_$(vt)_SS_nldm_211120 \
  asap7sc7p5t_OA_$(vt)_SS_nldm_211120 \
  asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123)
KIT_LIBS := $(foreach name,$(KIT_LIB_NAMES),$(KIT_LIB_DIR)/$(name).lib)
KIT_LIBS_FAST := $(subst _SS_,_FF_,$(KIT_LIBS))
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

$(KIT_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(KIT_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# clock-only constraints until the partition's own exist
$(PART_DIR)/clock_only.sdc:
	@mkdir -p $(@D)
	printf '%s\n' \
	  'create_clock -name clk -period 943 [get_ports clk]' \
	  'set_clock_uncertainty -setup 28 [get_clocks clk]' \
	  'set_clock_uncertainty -hold 8 [get_clocks clk]' \
	  'set_timing_derate -early 0.95' \
	  'set_timing_derate -late 1.05' \
	  'set_input_delay -clock clk 425 [get_ports desc_*]' \
	  'set_output_delay -clock clk 380 [get_ports {keep_* desc_ready}]' > $@

# A stage is redone when the content of its inputs changes. Each stage depends
# on a checksum file that is rewritten only when a sum differs, so a rebuilt
# input with the same content leaves later stages alone.
.PHONY: FORCE
FORCE:

define content_sum
$(PART_DIR)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.next
	@if cmp -s $$@.next $$@; then rm -f $$@.next; else mv $$@.next $$@; echo "inputs of $(1) changed"; fi
endef

FLOORPLAN_INPUTS := $(PART_DIR)/1_synth.v $(PART_CONSTRAINTS) $(PART_SCRIPTS)/floorplan.tcl \
  $(PART_SCRIPTS)/pin_placement.tcl \
  $(PART_SCRIPTS)/scan_swap.tcl $(PART_SCRIPTS)/settings.tcl $(COMMON_TCL)
PDN_INPUTS := $(PART_DIR)/2_floorplan.odb $(PART_SCRIPTS)/pdn.tcl $(PART_SCRIPTS)/settings.tcl $(COMMON_TCL)
PLACE_INPUTS := $(PART_DIR)/3_pdn.odb $(PART_CONSTRAINTS) $(PART_SCRIPTS)/place.tcl \
  $(PART_SCRIPTS)/scan_stitch.tcl $(PART_SCRIPTS)/settings.tcl $(COMMON_TCL)

$(eval $(call content_sum,2_floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call content_sum,3_pdn,$(PDN_INPUTS)))
$(eval $(call content_sum,4_place,$(PLACE_INPUTS)))

CTS_INPUTS := $(PART_DIR)/4_place.odb $(PART_CONSTRAINTS) $(PART_SCRIPTS)/cts.tcl \
  $(PART_SCRIPTS)/settings.tcl $(COMMON_TCL)
$(eval $(call content_sum,5_cts,$(CTS_INPUTS)))

ROUTE_INPUTS := $(PART_DIR)/5_cts.odb $(PART_CONSTRAINTS) $(PART_SCRIPTS)/route.tcl \
  $(PART_SCRIPTS)/settings.tcl $(COMMON_TCL)
$(eval $(call content_sum,6_route,$(ROUTE_INPUTS)))

# environment of every layout step
FLOW_ENV = DESIGN=$(PART) BUILD_DIR=$(PART_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC_FILE=$(PART_SDC) MODE_SDC_FILES="$(PART_MODE_SDCS)" \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
  LIB_FILES="$(KIT_LIBS) $(MACRO_LIBS)"

$(PART_DIR)/2_floorplan.odb: $(PART_DIR)/2_floorplan.sum $(KIT_LIBS)
	@mkdir -p $(PART_DIR)/logs $(PART_DIR)/reports
	$(FLOW_ENV) $(PNR_RUN) -log $(PART_DIR)/logs/2_floorplan.log $(PART_SCRIPTS)/floorplan.tcl

$(PART_DIR)/3_pdn.odb: $(PART_DIR)/3_pdn.sum
	$(FLOW_ENV) $(PNR_RUN) -log $(PART_DIR)/logs/3_pdn.log $(PART_SCRIPTS)/pdn.tcl

$(PART_DIR)/4_place.odb: $(PART_DIR)/4_place.sum
	$(FLOW_ENV) $(PNR_RUN) -log $(PART_DIR)/logs/4_place.log $(PART_SCRIPTS)/place.tcl

# the clock tree and hold repair see the fast corner too
$(PART_DIR)/5_cts.odb: $(PART_DIR)/5_cts.sum $(KIT_LIBS_FAST)
	$(FLOW_ENV) FAST_LIB_FILES="$(KIT_LIBS_FAST) $(MACRO_LIBS)" \
	  $(PNR_RUN) -log $(PART_DIR)/logs/5_cts.log $(PART_SCRIPTS)/cts.tcl

$(PART_DIR)/6_route.odb: $(PART_DIR)/6_route.sum $(KIT_LIBS_FAST)
	$(FLOW_ENV) FAST_LIB_FILES="$(KIT_LIBS_FAST) $(MACRO_LIBS)" \
	  $(PNR_RUN) -log $(PART_DIR)/logs/6_route.log $(PART_SCRIPTS)/route.tcl

# ECO on the routed partition
ECO_INPUTS := $(PART_DIR)/6_route.odb $(PART_CONSTRAINTS) $(PART_SCRIPTS)/eco.tcl \
  $(PART_SCRIPTS)/settings.tcl $(COMMON_TCL)
$(eval $(call content_sum,7_eco,$(ECO_INPUTS)))

$(PART_DIR)/7_eco.odb: $(PART_DIR)/7_eco.sum $(KIT_LIBS_FAST)
	$(FLOW_ENV) FAST_LIB_FILES="$(KIT_LIBS_FAST) $(MACRO_LIBS)" \
	  $(PNR_RUN) -log $(PART_DIR)/logs/7_eco.log $(PART_SCRIPTS)/eco.tcl

.PHONY: eco
eco: $(PART_DIR)/7_eco.odb

# final database, netlist and parasitics
FINAL_SOURCE := 7_eco
FINAL_CORNERS := slow typical fast
FINAL_FILES := $(addprefix $(PART_DIR)/,final.odb final.def final.v $(foreach corner,$(FINAL_CORNERS),final_$(corner).spef))
FINAL_INPUTS := $(PART_DIR)/$(FINAL_SOURCE).odb $(PART_SCRIPTS)/final.tcl $(PART_SCRIPTS)/settings.tcl $(COMMON_TCL)
$(eval $(call content_sum,final,$(FINAL_INPUTS)))

$(FINAL_FILES) &: $(PART_DIR)/final.sum
	$(FLOW_ENV) FINAL_SOURCE=$(FINAL_SOURCE) $(PNR_RUN) -log $(PART_DIR)/logs/final.log $(PART_SCRIPTS)/final.tcl

# GDS, the kit's cells merged into the routed DEF
# The SRAM has no layout in the kit, so it stays an empty cell, a black box.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_128x64

$(PART_DIR)/final.gds: $(PART_DIR)/final.def flow/common/stream.py
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" CELL_GDS="$(CELL_GDS)" \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(LAYOUT_PYTHON) flow/common/stream.py \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt $< $@ > $(PART_DIR)/logs/stream.log 2>&1 \
	  || { tail -n 20 $(PART_DIR)/logs/stream.log; exit 1; }

.PHONY: final gds
final: $(FINAL_FILES)
gds: $(PART_DIR)/final.gds

.PHONY: synth floorplan pdn place cts route check-placed ci-flow
synth: $(PART_DIR)/1_synth.v $(PART_DIR)/synth.v
floorplan: $(PART_DIR)/2_floorplan.odb
pdn: $(PART_DIR)/3_pdn.odb
place: $(PART_DIR)/4_place.odb
cts: $(PART_DIR)/5_cts.odb
route: $(PART_DIR)/6_route.odb

# floorplan, scan and constraint targets held on the placed partition
check-placed: $(PART_DIR)/4_place.odb
	$(FLOW_ENV) $(PNR_RUN) -log $(PART_DIR)/logs/check_placed.log flow/checks/placed_partition.tcl

ci-flow: synth check-placed report-place

# layout picture
PICTURE := doc/images/$(PART)_placed.png
.PHONY: picture
picture: $(PART_DIR)/4_place.odb
	@mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) STAGE=4_place PICTURE=$(PICTURE) PICTURE_RESOLUTION=0.25 \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(PART_DIR)/logs/picture.log 2>&1

# hand-off views of the final partition, redone when their inputs' content
# changes
# Each timing view is written in a session that holds only its corner's
# Liberty, so that no view takes another corner's clock-to-output.
HANDOFF_DIR := $(PART_DIR)/handoff
CORNER_LIBS_slow := $(KIT_LIBS)
CORNER_LIBS_typical := $(subst _SS_,_TT_,$(KIT_LIBS))
CORNER_LIBS_fast := $(KIT_LIBS_FAST)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(PART),.gds .lef .v \
  $(foreach corner,$(FINAL_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(PART_MODES),_$(mode).sdc))
VIEW_INPUTS := $(PART_DIR)/final.odb flow/$(PART)/views.tcl flow/common/setup.tcl

$(HANDOFF_DIR)/$(PART).gds: $(PART_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(PART).v: $(PART_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(PART)_%.spef: $(PART_DIR)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call content_sum,handoff_lef,$(VIEW_INPUTS)))
$(HANDOFF_DIR)/$(PART).lef: $(PART_DIR)/handoff_lef.sum
	@mkdir -p $(@D)
	$(FLOW_ENV) VIEW=lef VIEW_DIR=$(HANDOFF_DIR) VIEW_STAGE=final \
	  $(PNR_RUN) -log $(PART_DIR)/logs/handoff_lef.log flow/$(PART)/views.tcl

define handoff_lib
$$(eval $$(call content_sum,handoff_$(1),$(VIEW_INPUTS) $(PART_DIR)/final_$(1).spef $(CORNER_LIBS_$(1))))
$(HANDOFF_DIR)/$(PART)_$(1).lib: $(PART_DIR)/handoff_$(1).sum
	@mkdir -p $$(@D)
	$$(FLOW_ENV) LIB_FILES="$(CORNER_LIBS_$(1)) $(MACRO_LIBS)" VIEW=$(1) VIEW_DIR=$(HANDOFF_DIR) VIEW_STAGE=final \
	  VIEW_SPEF=$(PART_DIR)/final_$(1).spef $$(PNR_RUN) -log $(PART_DIR)/logs/handoff_$(1).log flow/$(PART)/views.tcl
endef
$(foreach corner,$(FINAL_CORNERS),$(eval $(call handoff_lib,$(corner))))

$(eval $(call content_sum,handoff_sdc,$(VIEW_INPUTS) $(PART_CONSTRAINTS)))
$(HANDOFF_DIR)/$(PART)_%.sdc: $(PART_DIR)/handoff_sdc.sum
	@mkdir -p $(@D)
	$(FLOW_ENV) VIEW=sdc VIEW_DIR=$(HANDOFF_DIR) VIEW_STAGE=final MODE=$* MODE_SDC=constraints/$(PART)/$*.sdc \
	  $(PNR_RUN) -log $(PART_DIR)/logs/handoff_$*_sdc.log flow/$(PART)/views.tcl

.PHONY: handoff-partition
handoff-partition: $(HANDOFF_VIEWS)

# power view at the typical corner, from the partition's own sign-off run at
# the bench's clock of that run
PART_POWER_VIEW := $(HANDOFF_DIR)/$(PART)_typical_power.lib
PART_POWER_REPORT := build/signoff/$(PART)/report.json
PART_POWER_RUN ?= in build/signoff/$(PART)
$(PART_POWER_VIEW): $(HANDOFF_DIR)/$(PART)_typical.lib $(PART_POWER_REPORT) scripts/liberty_power.py
	$(PYTHON) scripts/liberty_power.py --lib $< --report $(PART_POWER_REPORT) --period-ns 0.944 \
	  --run "$(PART_POWER_RUN)" --out $@

ROUTED_PICTURE := doc/images/$(PART)_routed.png
.PHONY: picture-routed
picture-routed: $(PART_DIR)/final.def
	@mkdir -p $(dir $(ROUTED_PICTURE))
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) STAGE=final PICTURE=$(ROUTED_PICTURE) PICTURE_RESOLUTION=0.23 \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(PART_DIR)/logs/picture_routed.log 2>&1

# timing of a stage in each mode
.PHONY: report-place report-cts report-route
report-place: $(foreach mode,$(PART_MODES),$(PART_DIR)/reports/4_place_$(mode).rpt)
report-cts: $(foreach mode,$(PART_MODES),$(PART_DIR)/reports/5_cts_$(mode).rpt)
report-route: $(foreach mode,$(PART_MODES),$(PART_DIR)/reports/6_route_$(mode).rpt)

define mode_report
$(PART_DIR)/reports/$(1)_%.rpt: $(PART_DIR)/$(1).odb $(PART_CONSTRAINTS) flow/common/report_timing.tcl
	$$(FLOW_ENV) $(2) STAGE=$(1) MODE=$$* MODE_SDC=constraints/$(PART)/$$*.sdc \
	  $$(PNR_RUN) -log $(PART_DIR)/logs/report_$(1)_$$*.log flow/common/report_timing.tcl
endef
$(eval $(call mode_report,4_place,))
$(eval $(call mode_report,5_cts,FAST_LIB_FILES="$(KIT_LIBS_FAST) $(MACRO_LIBS)"))
$(eval $(call mode_report,6_route,FAST_LIB_FILES="$(KIT_LIBS_FAST) $(MACRO_LIBS)"))

# clock insertion delay and skew of the final partition, per corner
.PHONY: report-clock
report-clock: $(PART_DIR)/reports/clock_final.rpt

$(PART_DIR)/reports/clock_final.rpt: $(PART_DIR)/final.odb flow/$(PART)/report_clock.tcl
	$(FLOW_ENV) FAST_LIB_FILES="$(KIT_LIBS_FAST) $(MACRO_LIBS)" \
	  $(PNR_RUN) -log $(PART_DIR)/logs/report_clock_final.log flow/$(PART)/report_clock.tcl

# trial global route of the placed partition, for congestion
.PHONY: report-congestion
report-congestion: $(PART_DIR)/reports/4_place_route.log

$(PART_DIR)/reports/4_place_route.log: $(PART_DIR)/4_place.odb flow/common/report_congestion.tcl
	$(FLOW_ENV) STAGE=4_place $(PNR_RUN) -log $@ flow/common/report_congestion.tcl > /dev/null

# the partition from its sources to GDS, then the whole sign-off run
SIGNOFF_THREADS := 6
.PHONY: signoff-partition
signoff-partition: $(PART_DIR)/synth.v $(FINAL_FILES) $(PART_DIR)/final.gds
	signoff run signoff/$(PART).toml --out build/signoff/$(PART) -j $(SIGNOFF_THREADS) --record

# A partition view reads only the kit's macro, even when the top's synthesis,
# whose own macro list holds the view itself, is what asks for it.
$(PART_DIR)/views/%: MACRO_LEFS := $(MACRO_LEFS)
$(PART_DIR)/handoff/%: MACRO_LEFS := $(MACRO_LEFS)

# static drop of the partition's grid at its landing sites, with the instance
# powers of the last sign-off run
PLAN_POWER ?= build/signoff/$(PART)/power/instances.tsv
.PHONY: ir-plan
ir-plan: $(PART_DIR)/final.odb $(PART_SCRIPTS)/ir_plan.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" PLAN_DEF=$(PART_DIR)/final.def \
	  PLAN_POWER=$(PLAN_POWER) PLAN_OUT=$(PART_DIR)/reports/ir_plan \
	  openroad -no_init -no_splash -exit -threads 4 $(PART_SCRIPTS)/ir_plan.tcl > $(PART_DIR)/logs/ir_plan.log 2>&1
	grep -E "^(instances|Net|Worstcase IR drop|Percentage drop)" $(PART_DIR)/reports/ir_plan $(PART_DIR)/logs/ir_plan.log
