dss_site: congestion in the bank gap
====================================

Runs site-04 to site-11 took the site to global route on the floorplan of the first plan (60 um
gaps between the banks, 60 um band). Overflow is the router's count of tracks over capacity.

=======  ==========================================================================  ========  =====
Run      Change                                                                      Overflow  Setup
=======  ==========================================================================  ========  =====
site-04  global route of site-03 (Metal2 0.65, Metal3 0.5, Metal4 and 5 0.15)        3,732     --
site-06  the band as a fence for the lower banks' read registers and tie cells       2,217     --
site-07  rows removed under the gaps' blockages                                      2,001     --
site-08  the fence lifted before the tree                                            246       +0.142
site-10  the lower banks' write registers fenced into the band; Metal2 0.0 in gaps   116       +0.132
site-11  gaps and band as one corridor free of cells                                 45        +0.343
=======  ==========================================================================  ========  =====

Cause. site-04's report counted 268 nets that must cross the upper bank row against 146 tracks of
the gap. Of 239 crossing nets on the placed layout, 50 were repair buffers and about 60 were
crossbar and bank-select logic that the placer had put in the band. Fencing the lower banks'
registers into the band and keeping everything else out of the corridor brought the count to
225: read data 64, write data 64, addresses and enables about 40, clock 7, scan 8, south pins and
buffers the rest. The gap has 125 Metal2 and 125 Metal4 tracks. The plan had estimated 150 nets.

site-11 still overflowed by 45 tracks at the first route (Metal2 21, Metal3 11, Metal5 13), most of
it in the gap; re-routes of its result gave 26 to 36. Setup was +0.343 ns and hold +0.201 ns
(slow), +0.068 ns (fast); utilization of the placeable area 62.1% after repair, 64.8% in the logic
part (DR-09).

Fix for the next run: gaps of 90 um (375 tracks, 60% for 225 nets) and a band of 40 um, which keeps
the die within 7.0 mm2. The lower banks' registers and their hold buffers fill about 30% of the
narrower band. This is change C-01 of the design review.
