.PHONY: ci
ci:
	bash scripts/ci.sh

# every view of both levels, with the chain and TAP descriptions
.PHONY: handoff
handoff: handoff-partition handoff-top scan-description $(PART_POWER_VIEW)

# every level from a clean checkout to GDS, then sign-off of each, the
# hand-off views and the project's own checks; the top reads the partition's
# hand-off views, so it comes second, and -k lets every later step run after
# a failed sign-off. The partition's sign-off runs beside the top's layout.
# The top's sign-off follows it, because it counts each partition at the
# power of the partition's own sign-off run, and reads every corner's view of
# the partition, which the top's layout alone does not build. The checks take
# the layouts as they stand and never rebuild them, so they run last, once
# both exist.
.PHONY: signoff signoff-top
SIGNOFF_TOP_THREADS := 10
signoff-top: top-final top-gds
	signoff run signoff/tatting_fce.toml --out build/signoff/tatting_fce -j $(SIGNOFF_TOP_THREADS) --record

signoff:
	$(MAKE) -k -j 2 signoff-partition handoff-partition top-final top-gds; status=$$?; \
	  $(MAKE) -k -j 2 signoff-top handoff-top || status=1; \
	  $(MAKE) -k checks || status=1; exit $$status
