# synthesis of release 1.1's patched top, as the top of release 1.0 is
# synthesized; its netlist is the ECO's equivalence reference and the
# source of the specification's comparison of the two releases' logic
ECO_TOP_DIR := $(ECO_DIR)/$(TOP)
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(ECO_TOP_DIR)/synth/synth.v: MACRO_LIBS += $(TOP_PART_LIB)
$(ECO_TOP_DIR)/synth/synth.v: MACRO_LEFS += $(TOP_PART_LEF)
$(ECO_TOP_DIR)/synth/synth.v: $(ECO_DIR)/src/.applied $(TOP_PART_LIB) $(TOP_PART_LEF) $(KIT_LIBS) \
  $(wildcard constraints/$(TOP)/*) tools/synth.tcl
	@mkdir -p $(ECO_TOP_DIR)/synth $(ECO_TOP_DIR)/logs
	$(SYNTH_ENV) SYNTH_OUT=$(ECO_TOP_DIR)/synth SYNTH_RTL="$(ECO_TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES=$(PART) SYNTH_RESETS="rst_n s_axi_aresetn trst_n" \
	  $(SYNTH) tools/synth.tcl $(TOP) > $(ECO_TOP_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP_DIR)/logs/1_synth.log; exit 1; }
	@if grep -E 'SDC-[0-9]+' $(ECO_TOP_DIR)/logs/1_synth.log; then echo "constraints that synthesis could not apply"; exit 1; fi

# the name under which the ECO's sign-off configuration reads it
$(ECO_TOP_DIR)/synth.v: $(ECO_TOP_DIR)/synth/synth.v
	@cmp -s $< $@ || cp $< $@

.PHONY: eco-synth
eco-synth: $(ECO_TOP_DIR)/synth.v
