# ECO 2 BENCH
# Included after eco/eco2.mk. eco2-bench runs every bench run of the ECO's design description on
# the patched copy in four-state simulation; sign-off runs the same bench in its own simulator.
ECO2_BENCH := $(ECO2_WORK)/bench
.PHONY: eco2-bench eco2-bench-fault

eco2-bench: eco2-src
	bash tests/run_eco2_bench.sh $(ECO2_SRC) $(ECO2_BENCH)/copy

# WRONG COPIES
# Each is the patched copy with one deliberate fault of eco/eco2/ on top, and its run of trig_stop
# must fail on the check that the fault breaks: the trigger that starts an armed source also stops
# it (no later play), the trigger stop one cycle late (a play one word longer than with a source
# stop in the cycle of the strobe), an inner site's trigger stop a cycle after an outer site's.
# A patch that does not apply, a build that fails or a run that passes fails the target.
ECO2_WRONG_START_STOP := 'armed source started by a trigger strobe, .*: site [0-9] played 0 runs of words'
ECO2_WRONG_LATE_STOP := 'trigger stop, WAIT [0-9]+: site [0-9]: the trigger strobe ends the play .*; a source stop in that cycle ends it'
ECO2_WRONG_INNER_SITE := 'trigger stop, .*, trigger strobe: site [12] ends its play .*, site 0 '

eco2-bench-fault: eco2-src
	for fault in start_stop late_stop inner_site; do \
	  rm -rf $(ECO2_BENCH)/$$fault && mkdir -p $(ECO2_BENCH)/$$fault && cp -r $(ECO2_SRC) $(ECO2_BENCH)/$$fault/src || exit 1; \
	  patch -d $(ECO2_BENCH)/$$fault/src -p1 --forward --batch --fuzz=0 < eco/eco2/wrong_$$fault.patch || exit 1; \
	done
	! bash tests/run_eco2_bench.sh $(ECO2_BENCH)/start_stop/src $(ECO2_BENCH)/start_stop trig_stop
	grep -m 1 -E $(ECO2_WRONG_START_STOP) $(ECO2_BENCH)/start_stop/trig_stop.log
	! bash tests/run_eco2_bench.sh $(ECO2_BENCH)/late_stop/src $(ECO2_BENCH)/late_stop trig_stop
	grep -m 1 -E $(ECO2_WRONG_LATE_STOP) $(ECO2_BENCH)/late_stop/trig_stop.log
	! bash tests/run_eco2_bench.sh $(ECO2_BENCH)/inner_site/src $(ECO2_BENCH)/inner_site trig_stop
	grep -m 1 -E $(ECO2_WRONG_INNER_SITE) $(ECO2_BENCH)/inner_site/trig_stop.log
	@echo "eco2-bench-fault: the three wrong copies were caught"
