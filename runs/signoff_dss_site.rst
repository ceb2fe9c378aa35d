dss_site: whole sign-off of site-24
===================================

The second whole run passed: ``SIGNOFF PASS dss_site: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. It fed the IR check at the 15 assumed chip-grid landing points
of each net and read a drop of 1.06% (12.7 mV) against the 2% limit, left out the kit's extra DRC
rules as a release does over 10,000 cells, and wrote ``runs/signoff.csv`` (``--record``). Its
console report is in the history of ``runs/reports/dss_site_signoff.txt``. A third run on the
same layout, after the site's timing views gained their scan arcs (the flow ran again; its DEF
and synthesized netlist came out equal to the byte, and the GDS was streamed anew), passed all 30
checks, ``record`` included::

    SIGNOFF PASS dss_site: 30 passed; not applicable: frozen, rebuilt, levels, faults

``runs/reports/dss_site_signoff.txt`` is its console report. The first run is described below.

``signoff run signoff/dss_site.toml`` on layout site-24 (RTL of commit 32ecc28, bench of commit
0debfcb, configuration of commit be085a3). It took 30 minutes, 25 of them in the kit's extra DRC
rules. Every check passed but ``record``, which failed because ``runs/signoff.csv`` had no row for
the site yet. The verdict line::

    SIGNOFF FAIL dss_site (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Figures
-------

=====================================  ==============  ==============  ==============
Figure                                 slow            typical         fast
=====================================  ==============  ==============  ==============
setup slack, func (ns)                 +0.405          +1.725          +2.420
setup slack, shift (ns)                +2.151          +4.379          +5.693
hold slack, func (ns)                  +0.231          +0.126          +0.052
hold slack, shift (ns)                 +0.231          +0.126          +0.052
clock arrival at the registers (ns)    1.537           0.967           0.641
=====================================  ==============  ==============  ==============

=====================================  ===========================================
Figure                                 Value
=====================================  ===========================================
placed cells (no fill, tap or decap)   26,431
synthesized cells                      21,595 (17,983 logic cells)
die area                               1.492 mm2
clock skew, clock-pin slew             0.167 ns, 53.9 ps
router violations, DRC, LVS, antenna   0, pass, pass, pass
power on the workload run              34.98 mW (macros 7.39 mW, clock 4.65 mW)
static IR drop                         1.02% (12.3 mV), fed over the TopMetal1 pins
coverage                               99.8% of lines, 99.0% of branches
mutants caught                         93.3% of 30, 100% of 20 in control logic
=====================================  ===========================================

Notes from the run
------------------

* IR was fed over the whole TopMetal1 pins; the second run fed it at the landing points.
* LVS and DRC treat the kit's SRAMs as black boxes. DRC did not check density.
* The equivalence and rtl checks compared the netlist with ``scan_en`` = 0; the scan outputs were
  not compared. Scan is covered by ``make scan-flush``.
* Three mutants survive: two in the bank write-enable register, which only rewrites the last word
  to its own address, and one that makes a site answer a broadcast read, which the bus master
  never issues. None changes an output of ``dss_top``.
