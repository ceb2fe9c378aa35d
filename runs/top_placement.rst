dss_top: first placement
========================

Run top-01 placed the real top with the site's first abstract (1432.32 x 1039.50 um).

* Synthesis: 6,627 cells, 1,719 registers; placement added 1,017 buffers.
* Die 6565.92 x 1065.96 um, 6.999 mm2, aspect 6.16:1. Channels 13.44 um; north edge row 11.34 um,
  south 15.12 um. A 30 um channel would have given 7.034 mm2, so the outline takes the widest
  channel that fits 7.0 mm2.
* Utilization 26.5% of the row area (31.1% in the centre, 7.7% in the edge rows).
* Slow corner at placement: clk_core +0.67 ns (step-table read into its data register), hclk
  +4.39 ns, crossings +5.32 ns against their 8.0 ns bound, TNS 0. Fast-corner hold before repair
  -0.28 ns at the step tables' data pins.
* The step-table read registers were -0.36 ns until a hook moved them next to the DOUT pins after
  global placement.
* Scan: 1,679 flops in chains 16 and 17 (clk_core, 631 each) and 18 and 19 (hclk, 208 and 209).

The top's own logic is 7,644 placed cells against the plan's 20,000. Its planned size is
corrected in the specification's "Levels" table.
