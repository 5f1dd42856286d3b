# partition views and the top-level layout stages; the tools are named in tools/synth.mk

# the top and the views take four threads, beside the partition's own runs
$(PART_DIR)/views/%: PNR_THREADS := 4
$(TOP_DIR)/%: PNR_THREADS := 4
$(TOP_DIR)/%: SYNTH_THREADS := 4

# views of the placed partition
PART_VIEW_STAGE ?= 4_place
PART_VIEW_DIR := $(PART_DIR)/views
PART_CORNERS := slow typical fast
CORNER_TAG_slow := SS
CORNER_TAG_typical := TT
CORNER_TAG_fast := FF
corner_libs = $(subst _SS_,_$(CORNER_TAG_$(1))_,$(KIT_LIBS))

$(eval $(call content_sum,views,$(PART_DIR)/$(PART_VIEW_STAGE).odb flow/$(PART)/views.tcl flow/common/setup.tcl))

$(PART_VIEW_DIR)/$(PART).lef: $(PART_DIR)/views.sum
	@mkdir -p $(@D) $(PART_DIR)/logs
	$(FLOW_ENV) VIEW=lef VIEW_DIR=$(PART_VIEW_DIR) VIEW_STAGE=$(PART_VIEW_STAGE) \
	  $(PNR_RUN) -log $(PART_DIR)/logs/views_lef.log flow/$(PART)/views.tcl

# Each corner is written in a session that has only that corner's Liberty,
# so that no view takes another corner's clock-to-output.
define corner_view
$(PART_VIEW_DIR)/$(PART)_$(1).lib: $(PART_DIR)/views.sum $(call corner_libs,$(1))
	@mkdir -p $$(@D) $(PART_DIR)/logs
	$$(FLOW_ENV) LIB_FILES="$(call corner_libs,$(1)) $(MACRO_LIBS)" VIEW=$(1) VIEW_DIR=$(PART_VIEW_DIR) \
	  VIEW_STAGE=$(PART_VIEW_STAGE) $$(PNR_RUN) -log $(PART_DIR)/logs/views_$(1).log flow/$(PART)/views.tcl
endef
$(foreach corner,$(PART_CORNERS),$(eval $(call corner_view,$(corner))))

PART_VIEWS := $(PART_VIEW_DIR)/$(PART).lef $(foreach corner,$(PART_CORNERS),$(PART_VIEW_DIR)/$(PART)_$(corner).lib)

.PHONY: partition-views
partition-views: $(PART_VIEWS)

# top level
# The top's netlist reads the partition's slow view, so its boundary paths
# are timed in synthesis. The views default to the routed partition's
# hand-off, whose clock tree paths the top's tree allows for. TOP_PART_VIEWS
# can point at another set, such as the placed partition's views above, to
# start the top before the partition is routed.
TOP_PART_VIEWS ?= $(PART_DIR)/handoff
TOP_PART_LEF := $(TOP_PART_VIEWS)/$(PART).lef
TOP_PART_LIB := $(TOP_PART_VIEWS)/$(PART)_slow.lib
TOP_SCRIPTS := flow/$(TOP)
TOP_MODES := func bist shift capture
TOP_MODE_SDCS := $(foreach mode,$(TOP_MODES),constraints/$(TOP)/$(mode).sdc)
TOP_CONSTRAINTS := $(sort $(wildcard constraints/$(TOP)/*))

$(TOP_DIR)/synth/synth.v: MACRO_LIBS += $(TOP_PART_LIB)
$(TOP_DIR)/synth/synth.v: MACRO_LEFS += $(TOP_PART_LEF)
$(TOP_DIR)/1_synth.sum: $(TOP_PART_LIB) $(TOP_PART_LEF)
TOP_SYNTH_INPUTS += $(TOP_PART_LIB) $(TOP_PART_LEF)

define top_content_sum
$(TOP_DIR)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.next
	@if cmp -s $$@.next $$@; then rm -f $$@.next; else mv $$@.next $$@; echo "inputs of the top's $(1) changed"; fi
endef

TOP_COMMON := $(COMMON_TCL) $(TOP_SCRIPTS)/settings.tcl $(TOP_SCRIPTS)/partitions.tcl $(TOP_SCRIPTS)/pins.tcl
TOP_FLOORPLAN_INPUTS := $(TOP_DIR)/1_synth.v $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_CONSTRAINTS) \
  $(TOP_SCRIPTS)/floorplan.tcl $(TOP_SCRIPTS)/scan_swap.tcl $(TOP_COMMON)
TOP_PDN_INPUTS := $(TOP_DIR)/2_floorplan.odb $(TOP_SCRIPTS)/pdn.tcl $(TOP_COMMON)
TOP_PLACE_INPUTS := $(TOP_DIR)/3_pdn.odb $(TOP_CONSTRAINTS) $(TOP_SCRIPTS)/place.tcl \
  $(TOP_SCRIPTS)/scan_stitch.tcl flow/common/scan_order.py $(TOP_COMMON)

$(eval $(call top_content_sum,2_floorplan,$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call top_content_sum,3_pdn,$(TOP_PDN_INPUTS)))
$(eval $(call top_content_sum,4_place,$(TOP_PLACE_INPUTS)))

TOP_ENV = DESIGN=$(TOP) BUILD_DIR=$(TOP_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
  SDC_FILE=constraints/$(TOP)/func.sdc MODE_SDC_FILES="$(TOP_MODE_SDCS)" \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_PART_LEF)" \
  LIB_FILES="$(KIT_LIBS) $(TOP_PART_LIB)"

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.sum $(KIT_LIBS)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_DIR)/logs/2_floorplan.log $(TOP_SCRIPTS)/floorplan.tcl

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.sum
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_DIR)/logs/3_pdn.log $(TOP_SCRIPTS)/pdn.tcl

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.sum
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_DIR)/logs/4_place.log $(TOP_SCRIPTS)/place.tcl

.PHONY: top-floorplan top-pdn top-place
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb

# clock tree, routing and the final database
# Hold is repaired at the slow and the fast corner, each with the partition's
# view of that corner, whose clock tree paths the top's tree allows for.
TOP_PART_FAST_LIB := $(TOP_PART_VIEWS)/$(PART)_fast.lib
TOP_FAST_ENV = FAST_LIB_FILES="$(KIT_LIBS_FAST) $(TOP_PART_FAST_LIB)"
TOP_CTS_INPUTS := $(TOP_DIR)/4_place.odb $(TOP_PART_LIB) $(TOP_PART_FAST_LIB) $(TOP_CONSTRAINTS) \
  $(TOP_SCRIPTS)/cts.tcl $(TOP_SCRIPTS)/clock_arrival.tcl $(TOP_SCRIPTS)/report_clock.tcl $(TOP_COMMON)
TOP_ROUTE_INPUTS := $(TOP_DIR)/5_cts.odb $(TOP_PART_LIB) $(TOP_PART_FAST_LIB) $(TOP_CONSTRAINTS) \
  $(TOP_SCRIPTS)/route.tcl $(TOP_COMMON)
TOP_ECO_INPUTS := $(TOP_DIR)/6_route.odb $(TOP_PART_LIB) $(TOP_PART_FAST_LIB) $(TOP_CONSTRAINTS) $(TOP_SCRIPTS)/eco.tcl \
  $(TOP_COMMON)
TOP_FINAL_INPUTS := $(TOP_DIR)/7_eco.odb $(TOP_CONSTRAINTS) $(TOP_SCRIPTS)/final.tcl $(TOP_COMMON)

$(eval $(call top_content_sum,5_cts,$(TOP_CTS_INPUTS)))
$(eval $(call top_content_sum,6_route,$(TOP_ROUTE_INPUTS)))
$(eval $(call top_content_sum,7_eco,$(TOP_ECO_INPUTS)))
$(eval $(call top_content_sum,final,$(TOP_FINAL_INPUTS)))

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.sum $(KIT_LIBS_FAST)
	$(TOP_ENV) $(TOP_FAST_ENV) $(PNR_RUN) -log $(TOP_DIR)/logs/5_cts.log $(TOP_SCRIPTS)/cts.tcl

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/6_route.sum $(KIT_LIBS_FAST)
	$(TOP_ENV) $(TOP_FAST_ENV) $(PNR_RUN) -log $(TOP_DIR)/logs/6_route.log $(TOP_SCRIPTS)/route.tcl

# slews, setup and hold on the extracted wires of the routed top, repaired by
# a routed ECO
$(TOP_DIR)/7_eco.odb: $(TOP_DIR)/7_eco.sum $(KIT_LIBS_FAST)
	$(TOP_ENV) $(TOP_FAST_ENV) $(PNR_RUN) -log $(TOP_DIR)/logs/7_eco.log $(TOP_SCRIPTS)/eco.tcl

.PHONY: top-cts top-route top-eco
top-cts: $(TOP_DIR)/5_cts.odb
top-route: $(TOP_DIR)/6_route.odb
top-eco: $(TOP_DIR)/7_eco.odb

TOP_FINAL_FILES := $(addprefix $(TOP_DIR)/,final.odb final.def final.v $(foreach corner,slow typical fast,final_$(corner).spef))

$(TOP_FINAL_FILES) &: $(TOP_DIR)/final.sum
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_DIR)/logs/final.log $(TOP_SCRIPTS)/final.tcl

# the netlist that the flow placed, under the name that sign-off reads
$(TOP_DIR)/synth.v: $(TOP_DIR)/1_synth.v
	@cmp -s $< $@ || cp $< $@

# GDS, with the kit's cells and the partition's own GDS merged into the
# routed DEF
TOP_PART_GDS ?= $(TOP_PART_VIEWS)/$(PART).gds

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_PART_GDS) flow/common/stream.py
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_PART_LEF)" \
	  CELL_GDS="$(CELL_GDS) $(TOP_PART_GDS)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  $(LAYOUT_PYTHON) flow/common/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt $< $@ \
	  > $(TOP_DIR)/logs/stream.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/stream.log; exit 1; }

.PHONY: top-final top-gds
top-final: $(TOP_FINAL_FILES) $(TOP_DIR)/synth.v
top-gds: $(TOP_DIR)/final.gds

# clock skew and insertion of the final top, per corner
.PHONY: top-report-clock
top-report-clock: $(TOP_DIR)/reports/clock_final.rpt

$(TOP_DIR)/reports/clock_final.rpt: $(TOP_DIR)/final.odb $(TOP_SCRIPTS)/report_clock.tcl $(TOP_SCRIPTS)/clock_arrival.tcl
	$(TOP_ENV) $(TOP_FAST_ENV) STAGE=final $(PNR_RUN) -log $(TOP_DIR)/logs/report_clock_final.log \
	  $(TOP_SCRIPTS)/report_clock_final.tcl

# timing of the placed top in each mode
.PHONY: top-report-place
top-report-place: $(foreach mode,$(TOP_MODES),$(TOP_DIR)/reports/4_place_$(mode).rpt)

$(TOP_DIR)/reports/4_place_%.rpt: $(TOP_DIR)/4_place.odb constraints/$(TOP)/%.sdc $(TOP_CONSTRAINTS) flow/common/report_timing.tcl
	$(TOP_ENV) STAGE=4_place MODE=$* MODE_SDC=constraints/$(TOP)/$*.sdc \
	  $(PNR_RUN) -log $(TOP_DIR)/logs/report_4_place_$*.log flow/common/report_timing.tcl

# timing of the routed top in each mode, extracted, at the slow and fast corners
.PHONY: top-report-route
top-report-route: $(foreach mode,$(TOP_MODES),$(TOP_DIR)/reports/6_route_$(mode).rpt)

$(TOP_DIR)/reports/6_route_%.rpt: $(TOP_DIR)/6_route.odb constraints/$(TOP)/%.sdc $(TOP_CONSTRAINTS) flow/common/report_timing.tcl
	$(TOP_ENV) $(TOP_FAST_ENV) STAGE=6_route MODE=$* MODE_SDC=constraints/$(TOP)/$*.sdc \
	  $(PNR_RUN) -log $(TOP_DIR)/logs/report_6_route_$*.log flow/common/report_timing.tcl

# layout pictures
TOP_ROUTED_PICTURE := doc/images/$(TOP)_routed.png
.PHONY: top-picture-routed
top-picture-routed: $(TOP_DIR)/final.def
	@mkdir -p $(dir $(TOP_ROUTED_PICTURE))
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) STAGE=final PICTURE=$(TOP_ROUTED_PICTURE) PICTURE_RESOLUTION=0.75 \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(TOP_DIR)/logs/picture_routed.log 2>&1

TOP_PICTURE := doc/images/$(TOP)_placed.png
.PHONY: top-picture
top-picture: $(TOP_DIR)/4_place.odb
	@mkdir -p $(dir $(TOP_PICTURE))
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) STAGE=4_place PICTURE=$(TOP_PICTURE) PICTURE_RESOLUTION=0.6 \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

# trial global route of the placed top, for congestion
.PHONY: top-report-congestion
top-report-congestion: $(TOP_DIR)/reports/4_place_route.log

$(TOP_DIR)/reports/4_place_route.log: $(TOP_DIR)/4_place.odb flow/common/report_congestion.tcl
	$(TOP_ENV) STAGE=4_place $(PNR_RUN) -log $@ flow/common/report_congestion.tcl > /dev/null

# hand-off views of the final top: GDS with the partitions merged, LEF,
# Liberty per corner, netlist, SPEF per corner and SDC per mode, redone when
# their inputs' content changes
# Each timing view is written in a session that holds only its corner's
# Liberty and the partitions' view of that corner.
TOP_HANDOFF_DIR := $(TOP_DIR)/handoff
TOP_VIEW_INPUTS := $(TOP_DIR)/final.odb $(TOP_SCRIPTS)/views.tcl flow/common/setup.tcl
TOP_HANDOFF_VIEWS := $(addprefix $(TOP_HANDOFF_DIR)/$(TOP),.gds .lef .v \
  $(foreach corner,$(FINAL_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(TOP_MODES),_$(mode).sdc))

$(TOP_HANDOFF_DIR)/$(TOP).gds: $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF_DIR)/$(TOP).v: $(TOP_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF_DIR)/$(TOP)_%.spef: $(TOP_DIR)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call top_content_sum,handoff_lef,$(TOP_VIEW_INPUTS)))
$(TOP_HANDOFF_DIR)/$(TOP).lef: $(TOP_DIR)/handoff_lef.sum
	@mkdir -p $(@D)
	$(TOP_ENV) VIEW=lef VIEW_DIR=$(TOP_HANDOFF_DIR) \
	  $(PNR_RUN) -log $(TOP_DIR)/logs/handoff_lef.log $(TOP_SCRIPTS)/views.tcl

define top_handoff_lib
$$(eval $$(call top_content_sum,handoff_$(1),$(TOP_VIEW_INPUTS) $(TOP_DIR)/final_$(1).spef $(call corner_libs,$(1)) \
  $(TOP_PART_VIEWS)/$(PART)_$(1).lib))
$(TOP_HANDOFF_DIR)/$(TOP)_$(1).lib: $(TOP_DIR)/handoff_$(1).sum
	@mkdir -p $$(@D)
	$$(TOP_ENV) LIB_FILES="$(call corner_libs,$(1)) $(TOP_PART_VIEWS)/$(PART)_$(1).lib" VIEW=$(1) \
	  VIEW_DIR=$(TOP_HANDOFF_DIR) VIEW_SPEF=$(TOP_DIR)/final_$(1).spef \
	  $$(PNR_RUN) -log $(TOP_DIR)/logs/handoff_$(1).log $(TOP_SCRIPTS)/views.tcl
endef
$(foreach corner,$(FINAL_CORNERS),$(eval $(call top_handoff_lib,$(corner))))

$(eval $(call top_content_sum,handoff_sdc,$(TOP_VIEW_INPUTS) $(TOP_CONSTRAINTS)))
$(TOP_HANDOFF_DIR)/$(TOP)_%.sdc: $(TOP_DIR)/handoff_sdc.sum
	@mkdir -p $(@D)
	$(TOP_ENV) VIEW=sdc VIEW_DIR=$(TOP_HANDOFF_DIR) MODE=$* MODE_SDC=constraints/$(TOP)/$*.sdc \
	  $(PNR_RUN) -log $(TOP_DIR)/logs/handoff_$*_sdc.log $(TOP_SCRIPTS)/views.tcl

.PHONY: handoff-top
handoff-top: $(TOP_HANDOFF_VIEWS)

# static drop of the top's grid at the floorplan, with every partition at its
# own run's power and the bumps fed over their landings
PLAN_PARTITION_MW ?= 66.76
.PHONY: top-ir-plan
top-ir-plan: $(TOP_DIR)/reports/ir_plan.rpt

$(TOP_DIR)/reports/ir_plan.rpt: $(TOP_DIR)/3_pdn.odb $(TOP_SCRIPTS)/ir_plan.tcl $(TOP_PART_LEF)
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(TOP_PART_LEF)" \
	  PLAN_DEF=$(TOP_DIR)/3_pdn.def PLAN_SOURCES=$(TOP_DIR)/reports/bump_sources.toml \
	  PARTITION_MW=$(PLAN_PARTITION_MW) PLAN_OUT=$(TOP_DIR)/reports/ir_plan \
	  openroad -no_init -no_splash -exit -threads 4 $(TOP_SCRIPTS)/ir_plan.tcl > $(TOP_DIR)/logs/ir_plan.log 2>&1
	grep -E "^(Net|Worstcase IR drop|Percentage drop)" $(TOP_DIR)/logs/ir_plan.log > $@
	cat $@

# The sign-off configuration includes a copy of the grid's feed points, which
# must equal the list of the current build.
SOURCES_COPY := signoff/$(TOP).sources.toml
.PHONY: top-sources check-top-sources
top-sources: $(TOP_DIR)/3_pdn.odb
	cp $(TOP_DIR)/reports/bump_sources.toml $(SOURCES_COPY)

check-top-sources: $(TOP_DIR)/3_pdn.odb
	cmp $(TOP_DIR)/reports/bump_sources.toml $(SOURCES_COPY)
