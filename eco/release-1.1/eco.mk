# release 1.1: an ECO on the routed top of release 1.0
# The sources of 1.0 stay as they are, so that every rule above still builds
# 1.0. The patches in eco/ are applied in name order to a copy of the RTL,
# the bench, the model and the interface document, and the ECO stage edits a
# copy of the routed 1.0 top.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := $(sort $(wildcard rtl/*/*.v tb/* model/*.sv)) doc/interface.rst
ECO_TOP_DIR := $(ECO_DIR)/$(TOP)

# four threads, as for the top's own stages
$(ECO_TOP_DIR)/%: PNR_THREADS := 4
$(ECO_TOP_DIR)/%: SYNTH_THREADS := 4

$(ECO_DIR)/src.sum: $(ECO_BASE) $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_BASE) $(ECO_PATCHES) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; echo "inputs of the patched copy changed"; fi

$(ECO_DIR)/src/.applied: $(ECO_DIR)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_BASE) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-source
eco-source: $(ECO_DIR)/src/.applied

# the ECO stage: a copy of the routed 1.0 top edited in place, with the new
# cells legalized around locked 1.0 cells and the touched nets rerouted; the
# grid is 1.0's, so the abstract takes 1.0's bump landings
ECO_STAGE_INPUTS := $(TOP_DIR)/final.odb $(TOP_SCRIPTS)/eco.tcl $(TOP_CONSTRAINTS) $(TOP_COMMON)

$(ECO_DIR)/6_route.sum: $(ECO_STAGE_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_STAGE_INPUTS) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; echo "inputs of the ECO stage changed"; fi

$(ECO_TOP_DIR)/6_route.odb: $(ECO_DIR)/6_route.sum $(KIT_LIBS_FAST)
	@mkdir -p $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/reports
	$(TOP_ENV) BUILD_DIR=$(ECO_TOP_DIR) ECO_START=$(TOP_DIR)/final.odb \
	  $(PNR_RUN) -log $(ECO_TOP_DIR)/logs/6_route.log $(TOP_SCRIPTS)/eco.tcl
	cp $(TOP_DIR)/reports/bump_sources.toml $(ECO_TOP_DIR)/reports/

# final database, netlist and parasitics, by the top's own final stage
ECO_FINAL_FILES := $(addprefix $(ECO_TOP_DIR)/,final.odb final.def final.v $(foreach corner,slow typical fast,final_$(corner).spef))

$(ECO_FINAL_FILES) &: $(ECO_TOP_DIR)/6_route.odb $(TOP_SCRIPTS)/final.tcl
	$(TOP_ENV) BUILD_DIR=$(ECO_TOP_DIR) $(PNR_RUN) -log $(ECO_TOP_DIR)/logs/final.log $(TOP_SCRIPTS)/final.tcl

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(TOP_PART_GDS) flow/common/stream.py
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_PART_LEF)" \
	  CELL_GDS="$(CELL_GDS) $(TOP_PART_GDS)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  $(LAYOUT_PYTHON) flow/common/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt $< $@ \
	  > $(ECO_TOP_DIR)/logs/stream.log 2>&1 || { tail -n 20 $(ECO_TOP_DIR)/logs/stream.log; exit 1; }

.PHONY: top-eco eco-final eco-gds
top-eco: $(ECO_TOP_DIR)/6_route.odb
eco-final: $(ECO_FINAL_FILES)
eco-gds: $(ECO_TOP_DIR)/final.gds

# timing of the ECO'd top in each mode, extracted, at the slow and fast corners
.PHONY: eco-report
eco-report: $(foreach mode,$(TOP_MODES),$(ECO_TOP_DIR)/reports/final_$(mode).rpt)

$(ECO_TOP_DIR)/reports/final_%.rpt: $(ECO_TOP_DIR)/final.odb constraints/$(TOP)/%.sdc flow/common/report_timing.tcl
	$(TOP_ENV) $(TOP_FAST_ENV) BUILD_DIR=$(ECO_TOP_DIR) STAGE=final MODE=$* MODE_SDC=constraints/$(TOP)/$*.sdc \
	  $(PNR_RUN) -log $(ECO_TOP_DIR)/logs/report_final_$*.log flow/common/report_timing.tcl

# hand-off views of release 1.1 beside those of 1.0, one timing view a
# session as for 1.0
ECO_HANDOFF_DIR := $(ECO_TOP_DIR)/handoff
ECO_HANDOFF_VIEWS := $(addprefix $(ECO_HANDOFF_DIR)/$(TOP),.gds .lef .v \
  $(foreach corner,$(FINAL_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(TOP_MODES),_$(mode).sdc))
ECO_VIEW_INPUTS := $(ECO_TOP_DIR)/final.odb $(TOP_SCRIPTS)/views.tcl flow/common/setup.tcl

$(ECO_HANDOFF_DIR)/$(TOP).gds: $(ECO_TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_DIR)/$(TOP).v: $(ECO_TOP_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_DIR)/$(TOP)_%.spef: $(ECO_TOP_DIR)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF_DIR)/$(TOP).lef: $(ECO_VIEW_INPUTS)
	@mkdir -p $(@D)
	$(TOP_ENV) BUILD_DIR=$(ECO_TOP_DIR) VIEW=lef VIEW_DIR=$(ECO_HANDOFF_DIR) \
	  $(PNR_RUN) -log $(ECO_TOP_DIR)/logs/handoff_lef.log $(TOP_SCRIPTS)/views.tcl

define eco_handoff_lib
$(ECO_HANDOFF_DIR)/$(TOP)_$(1).lib: $(ECO_VIEW_INPUTS) $(ECO_TOP_DIR)/final_$(1).spef $(call corner_libs,$(1)) \
  $(TOP_PART_VIEWS)/$(PART)_$(1).lib
	@mkdir -p $$(@D)
	$$(TOP_ENV) BUILD_DIR=$(ECO_TOP_DIR) LIB_FILES="$(call corner_libs,$(1)) $(TOP_PART_VIEWS)/$(PART)_$(1).lib" \
	  VIEW=$(1) VIEW_DIR=$(ECO_HANDOFF_DIR) VIEW_SPEF=$(ECO_TOP_DIR)/final_$(1).spef \
	  $$(PNR_RUN) -log $(ECO_TOP_DIR)/logs/handoff_$(1).log $(TOP_SCRIPTS)/views.tcl
endef
$(foreach corner,$(FINAL_CORNERS),$(eval $(call eco_handoff_lib,$(corner))))

$(ECO_HANDOFF_DIR)/$(TOP)_%.sdc: $(ECO_VIEW_INPUTS) $(TOP_CONSTRAINTS)
	@mkdir -p $(@D)
	$(TOP_ENV) BUILD_DIR=$(ECO_TOP_DIR) VIEW=sdc VIEW_DIR=$(ECO_HANDOFF_DIR) MODE=$* MODE_SDC=constraints/$(TOP)/$*.sdc \
	  $(PNR_RUN) -log $(ECO_TOP_DIR)/logs/handoff_$*_sdc.log $(TOP_SCRIPTS)/views.tcl

.PHONY: handoff-eco
handoff-eco: $(ECO_HANDOFF_VIEWS) $(ECO_DIR)/src/.applied
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) scan-description

# sign-off of the ECO'd top, after the partition's run, whose power and
# views it reads as the top of 1.0 does
.PHONY: signoff-eco
signoff-eco: eco-final eco-gds eco-synth
	signoff run signoff/$(TOP)_eco.toml --out build/signoff/$(TOP)_eco -j $(SIGNOFF_TOP_THREADS) --record

# The project's checks run on the ECO'd top as on 1.0, in a second make with
# the ECO'd layout, its own checks' folder, the patched RTL, bench and
# interface, and the ECO's sign-off report in place of 1.0's. The grid's feed
# points are 1.0's, which check-top-sources holds to the committed copy.
ECO_CHECK_VARS := CHECK_TOP_DIR=$(ECO_TOP_DIR) CHECK_DIR=$(ECO_DIR)/checks CHECK_SOURCE=$(ECO_SRC) \
  TOP_SIGNOFF=$(TOP)_eco

.PHONY: checks-eco
checks-eco: $(ECO_DIR)/src/.applied
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) scan-description scan-shift four-state bist-netlist \
	  flat-timing targets

# picture of the cells that the ECO added, over the partitions' outlines
ECO_PICTURE := doc/images/$(TOP)_eco_cells.svg
.PHONY: eco-picture
eco-picture: $(ECO_TOP_DIR)/final.def
	@mkdir -p $(dir $(ECO_PICTURE))
	python3 -B scripts/eco_picture.py --def $< --lef $(TOP_PART_LEF) --out $(ECO_PICTURE)
