# SIGN-OFF
# Both levels to GDS and their views, the sign-off command on each level, then the project's own
# checks on the final databases. flow/signoff.sh keeps going past a failure and ends in one summary.
# RELEASE=1 holds both levels to the sign-off command's release bars, with no open item allowed.
RELEASE ?= 0
.PHONY: signoff
signoff:
	THREADS=$(THREADS) RELEASE=$(RELEASE) flow/signoff.sh

# The top's bump sources for the IR check follow its M9 straps, so they are written from its grid.
.PHONY: bump-sources
bump-sources: build/bfr_top/grid.odb
	DB=build/bfr_top/grid.odb OUT=signoff/bfr_top_sources.toml $(OPENROAD) flow/bump_sources.tcl
