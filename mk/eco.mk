# RELEASE 1.2 ECO
# Release 1.1's RTL, bench and flow stay as they are, so that make still rebuilds its databases.
# The ECO's RTL and bench changes are the patches in eco/, applied to a copy of rtl/ and tb/ in
# $(ECO)/src, and the ECO's layout is a scripted change of release 1.1's routed top. $(ECO) mirrors
# a build folder (window_engine beside a link to window_bank), so that the checks and simulations
# run on the changed top with BUILD=$(ECO).
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)

.PHONY: eco-src eco-bench

eco-src: $(ECO_SRC)/applied.txt

$(ECO)/stamps/src.hash: FORCE
	@mkdir -p $(@D)
	@$(stamp) $(ECO_PATCHES) $(shell find rtl tb -type f | sort)

# PATCHED SOURCES
$(ECO_SRC)/applied.txt: $(ECO)/stamps/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	  echo $$patch >> $@.part; \
	done
	mv $@.part $@

eco-bench: $(ECO_SRC)/applied.txt
	tclsh flow/bench.tcl eco/window_engine.json $(ECO)/bench $(THREADS)
