# top-level targets; each area keeps its rules in its own include
.PHONY: all
all: place

include mk/ci.mk
include mk/model.mk
include mk/flow.mk
include tools/synth.mk
include mk/flow_top.mk
include tools/sim.mk
include mk/checks.mk
