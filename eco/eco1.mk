# ECO 1, RELEASE 1.2: FALLING-EDGE TRIGGER SELECT
# The released sources stay as they are. The patches are applied to a copy in build/eco1/src,
# from which the ECO's bench runs.
ECO1_WORK := $(ROOT)/build/eco1
ECO1_SRC := $(ECO1_WORK)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch
ECO1_RELEASED := rtl/common/*.v rtl/ihp/*.v rtl/site/*.v rtl/sky130/*.v rtl/top/*.v tb/*.sv tb/*.f

.PHONY: eco1-src eco1-copy eco1-bench eco1-mutants eco1-coverage

# PATCHED COPY
# Made again when a patch or a released file changes. A patch that needs fuzz or an offset
# stops the build, as one that does not apply at all.
eco1-src:
	$(STAGE) $(ECO1_SRC)/.stamp "$(ECO1_PATCHES) $(ECO1_RELEASED) designs/dss_top_eco1.json eco/eco1.mk" \
	  $(MAKE) eco1-copy

eco1-copy:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_RELEASED) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
	  check=$$(patch -p1 -d $(ECO1_SRC) --dry-run --fuzz=0 --no-backup-if-mismatch < $$patch 2>&1) \
	    || { echo "$$check"; echo "eco1: $$patch does not apply"; exit 1; }; \
	  if grep -qiE 'hunk|offset|fuzz|reversed|ignoring' <<< "$$check"; then \
	    echo "$$check"; echo "eco1: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	  patch -p1 -d $(ECO1_SRC) --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done

# FUNCTION
# Sign-off's function checks on the patched design, each into its own folder
eco1-bench: eco1-src
	signoff run signoff/dss_top_eco1.toml --only design,bench --out build/signoff/eco1.bench

eco1-mutants: eco1-src
	signoff run signoff/dss_top_eco1.toml --only mutants --out build/signoff/eco1.mutants

eco1-coverage: eco1-src
	signoff run signoff/dss_top_eco1.toml --only coverage --out build/signoff/eco1.coverage
