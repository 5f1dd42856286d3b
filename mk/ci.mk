.PHONY: ci
ci:
	bash scripts/ci.sh

# every level from a clean checkout to GDS, then sign-off of each, the
# hand-off views and the project's own checks; the top reads the partition's
# hand-off views, so it comes second, and -k lets every later step run after
# a failed sign-off
.PHONY: signoff signoff-top
signoff-top: top-final top-gds
	signoff run signoff/tatting_fce.toml --out build/signoff/tatting_fce -j 4

signoff:
	$(MAKE) -k signoff-partition handoff-partition signoff-top handoff-top checks
