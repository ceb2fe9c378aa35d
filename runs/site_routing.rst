dss_site: the wider gap and the first routes
============================================

Runs site-12 to site-24 took the site from the 60 um gaps of the first plan to GDS. Figures at the
slow corner for setup and the fast corner for hold.

Global route with 90 um gaps
----------------------------

site-12 widened both bank gaps to 90 um and narrowed the band to 40 um (change C-01). The outline
became 1462.08 x 1020.60 um. Overflow fell from 26 to 36 tracks to 2, both on Metal3 at the corners
of the gap's top opening, beside the banks' end pins; 223 nets crossed the upper bank row, 59% of
the gap's tracks. Freeing Metal3 in the upper banks' pin halos (site-15) gave zero overflow in a
fresh full route; freeing it in every pin halo (site-20) was kept. The final runs still report
two gcell edges over by one track after repair, where the router reports free tracks.

Sign-off RC in the repairs
--------------------------

site-16 was the first route to GDS: 0 router violations, and the flow's final report gave setup
+0.031 ns. Sign-off failed setup by 0.650 ns on four paths from ``u_ctl_regs.pattern_q`` into
``u_fss_search.match_q``. Sign-off reads the slow corner at maximum RC, 12% over the nominal
extraction rules, and the routed wires carried 10 to 17% more capacitance than the global-route
estimate. site-17 (0.7 ns setup margin) ended at -0.096 ns at sign-off. site-19 prices the
repairs' slow-corner wires at capacitance x 1.30 (1.11 x 1.17) and resistance x 1.11; sign-off
slack and electrical then passed.

=========  ==============  ==============  ===========  ======================
Run        Flow setup      Sign-off setup  Hold (fast)  Note
=========  ==============  ==============  ===========  ======================
site-16    +0.031 ns       -0.650 ns       --           repairs at nominal RC
site-17    --              -0.096 ns       --           0.7 ns setup margin
site-23    +0.361 ns       +0.316 ns       +0.051 ns    repairs at sign-off RC
=========  ==============  ==============  ===========  ======================

site-24: rebuild from the committed RTL
---------------------------------------

site-24 rebuilt the site from the RTL of commit 32ecc28 (read registers clocked through gates) with
``make flow``: synthesis to GDS in under 2 minutes at 8 threads. Placed 24,830 cells at 3_place;
final router violations 0; flow setup +0.447 ns, hold +0.064 ns. The whole sign-off of this
layout is in ``runs/signoff_dss_site.rst``.

The pattern register that feeds all 128 comparators is the weakest path. Copying it per block of
offsets would help at the source; it has not been tried.
