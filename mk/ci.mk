.PHONY: ci
ci:
	bash scripts/ci.sh

# every view of both levels and of release 1.1's top, with the chain and TAP
# descriptions
.PHONY: handoff
handoff: handoff-partition handoff-top scan-description handoff-eco

# every level from a clean checkout to GDS, the ECO of release 1.1 included,
# then sign-off of each, the hand-off views and the project's own checks.
# The top reads the partition's hand-off views, so it comes second, and -k
# lets every later step run after a failed sign-off. The partition's
# sign-off runs beside the layouts of the top and the ECO, which starts from
# the routed 1.0 top. The sign-offs of both tops follow it, side by side,
# because each counts every partition at the power of the partition's own
# sign-off run and reads every corner's view of the partition, which the
# layouts alone do not build. The checks take the layouts as they stand and
# never rebuild them, so they run last, once all exist.
.PHONY: signoff signoff-top
SIGNOFF_TOP_THREADS := 7
signoff-top: top-final top-gds
	signoff run signoff/tatting_fce.toml --out build/signoff/tatting_fce -j $(SIGNOFF_TOP_THREADS) --record

signoff:
	$(MAKE) -k -j 2 signoff-partition handoff-partition top-final top-gds eco-final eco-gds eco-synth; status=$$?; \
	  $(MAKE) -k -j 2 signoff-top signoff-eco || status=1; \
	  $(MAKE) -k -j 2 handoff-top handoff-eco || status=1; \
	  $(MAKE) -k checks || status=1; \
	  $(MAKE) -k checks-eco || status=1; exit $$status
