# ECO 1, RELEASE 1.2: FALLING-EDGE TRIGGER SELECT
# The released sources stay as they are. The patches are applied to a copy in build/eco1/src,
# from which the bench, synthesis, equivalence and the sky130 reference of the ECO are built.
ECO1_WORK := $(ROOT)/build/eco1
ECO1_SRC := $(ECO1_WORK)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/bench.patch
ECO1_RELEASED := rtl/common/*.v rtl/ihp/*.v rtl/site/*.v rtl/sky130/*.v rtl/top/*.v tb/*.sv tb/*.f \
                 flow/reference/reference.mk tools/tools.mk tools/sim.mk tools/synth_reference.tcl \
                 sdc/dss_top.sdc sdc/reference_sky130.sdc scripts/wrapper_map.py tests/run_reference_bench.sh

.PHONY: eco1 eco1-src eco1-copy eco1-bench eco1-mutants eco1-coverage eco1-synth eco1-equiv \
        eco1-reference eco1-reference-bench

eco1: eco1-bench eco1-equiv eco1-reference eco1-reference-bench

# PATCHED COPY
# Made again when a patch or a released file changes. A patch that needs fuzz or an offset
# stops the build, as one that does not apply at all. The copy's design description is the
# ECO's, since the reference bench reads its runs from there.
eco1-src:
	$(STAGE) $(ECO1_SRC)/.stamp "$(ECO1_PATCHES) $(ECO1_RELEASED) designs/dss_top_eco1.json eco/eco1.mk" \
	  $(MAKE) eco1-copy

eco1-copy:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/designs $(ECO1_SRC)/doc
	cp --parents $(ECO1_RELEASED) $(ECO1_SRC)
	cp designs/dss_top_eco1.json $(ECO1_SRC)/designs/dss_top.json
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

# SYNTHESIS
# The released top's synthesis, settings and all, on the patched RTL in a work folder of its own.
# Its netlist is the ECO's reference for the final netlist.
ECO1_SYNTH_WORK := $(ECO1_WORK)/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_WORK)/results/ihp-sg13g2/dss_top/base/1_2_yosys.v

eco1-synth: eco1-src site-all
	$(STAGE) $(ECO1_SYNTH_WORK)/.stamp \
	  "$(ECO1_SRC)/.stamp sdc/dss_top.sdc tools/synth.tcl tools/tools.mk flow/top/config.mk flow/top/top.mk" \
	  $(MAKE) top-synth TOP_WORK=$(ECO1_SYNTH_WORK) \
	    VERILOG_FILES="$$(echo $(ECO1_SRC)/rtl/top/*.v $(ECO1_SRC)/rtl/common/*.v $(ECO1_SRC)/rtl/ihp/*.v)"

# EQUIVALENCE
# That netlist against the patched RTL, with the top's own equivalence set-up. The checker takes
# no path through a symbolic link, so the work folder is named by its real path.
ECO1_EQUIV_RTL = $$(sort $$(wildcard $(ECO1_SRC)/rtl/top/*.v)) $(ECO1_SRC)/rtl/site/dss_site.v \
                 $$(sort $$(wildcard $(ECO1_SRC)/rtl/common/*.v)) $$(sort $$(wildcard $(ECO1_SRC)/rtl/ihp/*.v))

eco1-equiv: eco1-synth
	$(MAKE) -f tools/equiv.mk equiv-top EQUIV_NETLIST=$(ECO1_SYNTH_NETLIST) \
	  EQUIV_WORK=$$(realpath build)/eco1/equiv EQUIV_TOP_RTL='$(ECO1_EQUIV_RTL)'

# SKY130 REFERENCE
# The released reference targets, run in the copy as they are: the patched RTL with the sky130
# wrappers at 10 ns, the IHP netlist beside it, and the wrapper map, which must equal the
# committed one since the ECO adds no wrapper. Then every run of the patched bench on the sky130
# netlist.
eco1-reference: eco1-src
	rm -f $(ECO1_SRC)/doc/wrapper_map.csv
	$(MAKE) -f $(ECO1_SRC)/flow/reference/reference.mk reference
	diff -u doc/wrapper_map.csv $(ECO1_SRC)/doc/wrapper_map.csv
	@echo "eco1: the wrapper map of the patched RTL equals doc/wrapper_map.csv"

eco1-reference-bench: eco1-reference
	bash $(ECO1_SRC)/tests/run_reference_bench.sh
