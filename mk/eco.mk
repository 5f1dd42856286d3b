# release 1.1: an ECO on the routed top of release 1.0
# The sources of 1.0 stay as they are, so that every rule above still builds
# 1.0. The patches in eco/ are applied in name order to a copy of the RTL,
# the bench, the model and the interface document, and the ECO stage edits a
# copy of the routed 1.0 top.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := $(sort $(wildcard rtl/*/*.v tb/* model/*.sv)) doc/interface.rst
ECO_SRC_FILES := $(addprefix $(ECO_SRC)/,$(ECO_BASE))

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
