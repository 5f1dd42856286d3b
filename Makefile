# top-level targets; each area keeps its rules in its own include
.PHONY: all
all: place

include mk/model.mk
include mk/flow.mk
include tools/sim.mk
include tools/synth.mk
