# PORT COMPARISON OF ECO 2 WITH RELEASE 2.2
# Release 2.2's site (rtl/, renamed at each run) and the ECO site on one stimulus, every port in
# every cycle. Run A clears SRC_CFG bit 9 in every write and must show no difference. Run B
# lets it through and adds a source stop to release 2.2 wherever a trigger strobe meets a play
# whose taken bit is 1; the only other difference allowed is bit 9 of a SRC_CFG read.
ECO2_COMPARE := $(ECO2_WORK)/compare
ECO2_OLD_NETLIST ?= $(SITE_RESULTS)/6_final.v
ECO2_NEW_NETLIST ?= $(ECO2_WORK)/site/results/ihp-sg13g2/dss_site/eco2/6_final.v
ECO2_NETLIST_LENGTH ?= short
ECO2_COMPARE_RUN = ECO2_OLD_NETLIST=$(ECO2_OLD_NETLIST) ECO2_NEW_NETLIST=$(ECO2_NEW_NETLIST) bash tests/run_eco2_compare.sh

.PHONY: eco2-compare eco2-compare-long eco2-compare-netlist eco2-compare-fault eco2-compare-netlist-fault

# RTL AGAINST RTL
# The short runs are for CI, the long ones for sign-off, at both ends of P's range
eco2-compare: eco2-src
	for run in A B; do \
	  for p in 16 128; do \
	    $(ECO2_COMPARE_RUN) $(ECO2_COMPARE) rtl $$run $$p short $(ECO2_SRC)/rtl || exit 1; \
	  done; \
	done

eco2-compare-long: eco2-src
	for run in A B; do \
	  for p in 16 128; do \
	    $(ECO2_COMPARE_RUN) $(ECO2_COMPARE) rtl $$run $$p long $(ECO2_SRC)/rtl || exit 1; \
	  done; \
	done

# ROUTED NETLISTS
# Run A: site-48's netlist and release 2.2's RTL against the ECO's netlist, then both netlists
# shift their chains out. Run B: the ECO's netlist against the patched RTL and against release
# 2.2 with the predicted stops. The routed site is built at P = 128.
eco2-compare-netlist: eco2-src eco2-site
	$(ECO2_COMPARE_RUN) $(ECO2_COMPARE) netlist A 128 $(ECO2_NETLIST_LENGTH) $(ECO2_SRC)/rtl
	$(ECO2_COMPARE_RUN) $(ECO2_COMPARE) netlist B 128 $(ECO2_NETLIST_LENGTH) $(ECO2_SRC)/rtl

# FAILING RUNS
# Two wrong copies of the patched RTL, each in run B at both P: the trigger stop a cycle late,
# and the stop taken from SRC_CFG bit 9 as it is now rather than as the start took it. Then run
# A's comparison with bit 9 let through and no prediction. Each must end on a mismatch; a patch
# that does not apply cleanly, a build that fails or a run that passes fails the target.
eco2-compare-fault: eco2-src
	for fault in late_stop untaken; do \
	  rm -rf $(ECO2_COMPARE)/$$fault; \
	  mkdir -p $(ECO2_COMPARE)/$$fault; \
	  cp -r $(ECO2_SRC)/rtl $(ECO2_COMPARE)/$$fault/rtl; \
	  patch -d $(ECO2_COMPARE)/$$fault -p1 --forward --batch --fuzz=0 < tests/eco2_compare/$$fault.patch || exit 1; \
	  for p in 16 128; do \
	    ! $(ECO2_COMPARE_RUN) $(ECO2_COMPARE)/$$fault rtl B $$p short $(ECO2_COMPARE)/$$fault/rtl || exit 1; \
	    grep -E '^ECO2 COMPARE FAIL: [0-9]+ mismatches' $(ECO2_COMPARE)/$$fault/eco2_compare_rtl_B_p$${p}_short.log || exit 1; \
	  done; \
	done
	rm -rf $(ECO2_COMPARE)/unmasked
	! $(ECO2_COMPARE_RUN) $(ECO2_COMPARE)/unmasked rtl unmasked 16 short $(ECO2_SRC)/rtl
	grep -E '^ECO2 COMPARE FAIL: [0-9]+ mismatches' $(ECO2_COMPARE)/unmasked/eco2_compare_rtl_unmasked_p16_short.log
	@echo "eco2-compare-fault: the late stop and the untaken bit were caught at P = 16 and 128, and so was run A without its mask"

# Site-48's netlist in the ECO's place must fail run B
eco2-compare-netlist-fault: eco2-src eco2-site
	rm -rf $(ECO2_COMPARE)/old_netlist
	! ECO2_NEW_NETLIST=$(ECO2_OLD_NETLIST) bash tests/run_eco2_compare.sh $(ECO2_COMPARE)/old_netlist netlist B 128 short $(ECO2_SRC)/rtl
	grep -E '^ECO2 COMPARE FAIL: [0-9]+ mismatches' $(ECO2_COMPARE)/old_netlist/eco2_compare_netlist_B_p128_short.log
	@echo "eco2-compare-netlist-fault: site-48's netlist failed run B"
