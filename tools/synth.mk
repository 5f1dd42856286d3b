# synthesis, equivalence and the layout tool's command line

SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck
SYNTH_THREADS := 8

# the tool's own options on OpenROAD's commands, which the flow's scripts
# take from tools/pnr_options.tcl
PNR_RUN = PNR_OPTIONS=tools/pnr_options.tcl $(PNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops and clock gates come from
# the scan swap and the RTL's wrappers, and the *xp* and *x1p* sizes stay
# barred as in the kit's own flow, to keep pin density down.
SYNTH_DONT_USE := DFFHQx4* DFFLQ* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

# the partition has no asynchronous reset, so such a flop there is an error
PART_DONT_USE := $(SYNTH_DONT_USE) DFFASRHQN*

SYNTH_ENV = SYNTH_LIBS="$(KIT_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC_DIR=/opt/signoff

SYNTH_INPUTS := $(PART_RTL) $(PART_CONSTRAINTS) tools/synth.tcl tools/synth.mk

$(eval $(call content_sum,1_synth,$(SYNTH_INPUTS)))

# Synthesis and both equivalence references read one copy of the RTL, so
# that the checks compare against the text that was synthesized. The
# netlist is copied to the checkpoint only when its content changed.
SNAPSHOT := $(PART_DIR)/synth/rtl
SNAPSHOT_RTL = $(addprefix $(SNAPSHOT)/,$(notdir $(PART_RTL)))
LIB_FLAGS = $(foreach lib,$(KIT_LIBS) $(MACRO_LIBS),--lib $(lib))

$(PART_DIR)/synth/synth.v: $(PART_DIR)/1_synth.sum $(KIT_LIBS)
	@mkdir -p $(PART_DIR)/synth $(PART_DIR)/logs
	@rm -rf $(SNAPSHOT) && mkdir -p $(SNAPSHOT) && cp $(PART_RTL) $(SNAPSHOT)/
	$(SYNTH_ENV) SYNTH_OUT=$(PART_DIR)/synth SYNTH_RTL="$(SNAPSHOT_RTL)" SYNTH_SDC=$(PART_SDC) \
	  SYNTH_DONT_USE="$(PART_DONT_USE)" SYNTH_BLACKBOXES="" SYNTH_RESETS=rst_n \
	  $(SYNTH) tools/synth.tcl $(PART) > $(PART_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(PART_DIR)/logs/1_synth.log; exit 1; }
	$(SYNTH) ref --top $(PART) $(LIB_FLAGS) --remove-port scan_out \
	  -o $(PART_DIR)/synth/reference_scan.v $(SNAPSHOT_RTL) > $(PART_DIR)/logs/reference_scan.log 2>&1
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(PART_DIR)/logs/1_synth.log || true
	@if grep -E 'SDC-[0-9]+' $(PART_DIR)/logs/1_synth.log; then echo "constraints that synthesis could not apply"; exit 1; fi

$(PART_DIR)/1_synth.v: $(PART_DIR)/synth/synth.v
	@cmp -s $< $@ || cp $< $@

# the name under which the sign-off configuration reads it
$(PART_DIR)/synth.v: $(PART_DIR)/1_synth.v
	@cmp -s $< $@ || cp $< $@

# equivalence of the synthesized netlist and of the placed one against the RTL
EQ_DIR := $(PART_DIR)/eqcheck

.PHONY: eqcheck-partition eqcheck-synth eqcheck-placed
eqcheck-partition: eqcheck-synth eqcheck-placed

eqcheck-synth: $(PART_DIR)/1_synth.v
	EQCHECK=$(EQCHECK) EQ_LIBS="$(KIT_LIBS) $(MACRO_LIBS)" sh tools/eqcheck/run.sh synth $(PART) \
	  $(PART_DIR)/synth/reference.v $(PART_DIR)/1_synth.v $(PART_DIR)/synth/stages $(EQ_DIR)/synth

eqcheck-placed: $(PART_DIR)/4_place.odb
	EQCHECK=$(EQCHECK) EQ_LIBS="$(KIT_LIBS) $(MACRO_LIBS)" sh tools/eqcheck/run.sh placed $(PART) \
	  $(PART_DIR)/synth/reference_scan.v $(PART_DIR)/4_place.v $(PART_DIR)/synth/stages $(EQ_DIR)/placed \
	  scan_out

# top level, with the partition as a black box
TOP := tatting_fce
TOP_DIR := build/$(TOP)
TOP_RTL := $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/lib/*.v)) rtl/part/$(PART).v
TOP_SDC := constraints/$(TOP)/func.sdc
TOP_SYNTH_INPUTS := $(TOP_RTL) $(wildcard constraints/$(TOP)/*) tools/synth.tcl tools/synth.mk

$(TOP_DIR)/1_synth.sum: $(TOP_SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(TOP_SYNTH_INPUTS) > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv $@.next $@; echo "inputs of the top's synthesis changed"; fi

$(TOP_DIR)/synth/synth.v: $(TOP_DIR)/1_synth.sum $(KIT_LIBS)
	@mkdir -p $(TOP_DIR)/synth $(TOP_DIR)/logs
	$(SYNTH_ENV) SYNTH_OUT=$(TOP_DIR)/synth SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES=$(PART) SYNTH_RESETS="rst_n s_axi_aresetn trst_n" \
	  $(SYNTH) tools/synth.tcl $(TOP) > $(TOP_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(TOP_DIR)/logs/1_synth.log || true
	@if grep -E 'SDC-[0-9]+' $(TOP_DIR)/logs/1_synth.log; then echo "constraints that synthesis could not apply"; exit 1; fi

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth/synth.v
	@cmp -s $< $@ || cp $< $@

.PHONY: synth-top
synth-top: $(TOP_DIR)/1_synth.v

# project-neutral name of the equivalence step
.PHONY: equiv-partition
equiv-partition: eqcheck-partition
