dss_top: clock trunk, the moved step table and the first routes
===============================================================

Runs top-02 to top-08. Figures at the slow corner for setup, the fast corner for hold; clock
figures from ``scripts/clock_report_top.tcl`` over both levels (site pins plus the site's own tree
from its Liberty view).

Clock trunk
-----------

``flow/top/cts.tcl`` builds six buf_16 stages a side, 441 to 452 um apart, on Metal4 and Metal5 along
the south row, to the four site clock pins, with matching buffers beside the early pins. The top's
own registers and step tables hang on their own branch, which ``clock_balance.tcl`` delays to the
sites' registers. The first trunk was balanced on placement estimates that priced it off Metal5;
at global route the outer sites came 0.2 ns early (skew 0.432 ns). Giving the trunk nets
Metal4-Metal5 before the balance brought global-route skew to 0.202 ns.

The step tables
---------------

top-02 had the tables as a facing pair in the north part. Global route overflowed by 5,338 tracks
(Metal2 1,511, Metal4 1,433, TopMetal1 2,386), all vertical and all over the lower table: 331 nets
cross it between the sequencer above and the bridges, bus masters and ports below, and TopMetal1,
the only vertical layer over a macro, carried 212. Turning the lower table to face down gave 5,732.
Moving it to the south row beside the sites' feet, pins up, gave 10 (top-03); spreading the centre
ports over the table's width and setting TopMetal1's routing reserve to 0 gave 0 (top-05). This is
change C-02 of the design review.

Die edges
---------

top-05's detailed route ended with 628 violations, all "outside die": the grid's Metal1 to Metal4
via stacks on the rails along the north and south die edges reached 0.36 um past the die. Removing
the rows along those edges moved 753 cells one row in and cleared them. Insetting the core by
0.42 um instead put the sites off the row grid and overflowed global route by 198,603.

==========  ========  ==========  ========  ============  ==========  ==============
Run         Overflow  Router DRC  Setup     Hold (fast)   Skew slow   Insertion slow
==========  ========  ==========  ========  ============  ==========  ==============
top-02      5,338     --          --        --            0.213       2.931
top-05      0         628         +0.599    +0.051        0.432       --
top-06      0         0           +0.61     +0.07         0.230       2.522
==========  ========  ==========  ========  ============  ==========  ==============

Times in ns. top-06 is the first clean route, with the site of site-23.
