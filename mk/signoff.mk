# BUMP FEED POINTS
# Prints the [power] sources of signoff/window_engine.toml from the top's database.
.PHONY: bump-sources
bump-sources: $(TOP)/final.odb
	@BUMP_DB=$(TOP)/final.odb $(OPENROAD) scripts/bump_sources.tcl | grep -v '^\[INFO'

# SIGN-OFF
# Both levels from the committed files to GDS, the sign-off command on each, then the project's
# own checks. The command's verdict is the last line of each signoff step's log. RELEASE=1 runs the
# sign-off command with the release bars.
.PHONY: signoff
RELEASE ?= 0
signoff:
	RELEASE=$(RELEASE) bash scripts/signoff.sh
