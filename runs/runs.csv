run,level,stage reached,WNS ns,TNS ns,hold ns,overflow tracks,router DRC,placed cells,utilization pct,die mm2,record
site-01,dss_site,place,-0.322,-1.41,,,,24823,51.3,1.489,site_placement.rst
site-02,dss_site,place,0.113,0,,,,24884,59.0,1.489,site_placement.rst
site-03,dss_site,cts,0.379,0,0.101,,,,,1.489,site_placement.rst
site-04,dss_site,global route (failed),,,,3732,,,,1.489,site_congestion.rst
site-08,dss_site,global route,0.142,0,,246,,,,1.489,site_congestion.rst
site-10,dss_site,global route,0.132,0,,116,,,,1.489,site_congestion.rst
site-11,dss_site,global route,0.343,0,0.068,45,,,62.1,1.489,site_congestion.rst
top-01,dss_top,place,0.67,0,-0.28,,,7644,26.5,6.999,top_placement.rst
site-12,dss_site,global route,,,,2,,,,1.492,site_routing.rst
site-16,dss_site,GDS,0.031,,,,0,,,1.492,site_routing.rst
site-17,dss_site,GDS,-0.096,,,,0,,,1.492,site_routing.rst
site-23,dss_site,GDS,0.316,0,0.051,2,0,,63.9,1.492,site_routing.rst
site-24,dss_site,GDS,0.447,0,0.064,1,0,24830,63.3,1.492,site_routing.rst
top-02,dss_top,global route (failed),,,,5338,,9083,,6.999,top_routing.rst
top-05,dss_top,GDS,0.599,0,0.051,0,628,,,7.000,top_routing.rst
top-06,dss_top,GDS,0.61,0,0.07,0,0,9768,,7.000,top_routing.rst
top-08,dss_top,GDS,0.533,0,0.064,0,0,,,7.000,top_routing.rst
top-09,dss_top,GDS,1.136,0,0.072,0,0,,,7.000,top_signoff.rst
top-10,dss_top,GDS,1.108,0,0.038,0,0,,,7.000,top_signoff.rst
top-11,dss_top,GDS,0.910,0,0.050,0,0,,,7.000,top_signoff.rst
top-12,dss_top,GDS,0.440,0,0.042,0,0,9901,,7.000,top_signoff.rst
top-13,dss_top,GDS,0.415,0,0.037,0,0,9982,,7.000,top_signoff.rst
top-14,dss_top,GDS,0.423,0,0.057,0,0,9982,,7.000,top_signoff.rst
top-15,dss_top,GDS,0.422,0,0.061,0,0,,,7.000,top_signoff.rst
top-16,dss_top,GDS,0.409,0,0.006,0,0,10035,,7.000,top_signoff.rst
site-25,dss_site,GDS,0.388,0,0.042,0,0,24830,59.7,1.492,site_overflow.rst
top-17,dss_top,global route (failed),,,,5123,,,60.7,6.750,top_floorplan.rst
top-18,dss_top,global route,0.24,0,,705,,,,6.750,top_floorplan.rst
top-19,dss_top,global route,0.49,0,,204,,,63.9,6.750,top_floorplan.rst
top-20,dss_top,global route,0.48,0,,135,,,59.4,6.770,top_floorplan.rst
top-21,dss_top,global route,0.35,0,,62,,,58.8,6.770,top_floorplan.rst
top-22,dss_top,global route,0.47,0,,1,,,58.8,6.770,top_floorplan.rst
top-23,dss_top,GDS,0.244,0,0.039,0,0,9273,57.1,6.780,top_floorplan.rst
site-26,dss_site,GDS,0.415,0,0.080,0,0,,,1.492,spares.rst
site-27,dss_site,GDS,0.425,0,0.066,0,0,24830,60.6,1.492,spares.rst
top-24,dss_top,GDS,0.431,0,0.070,2,0,,,6.780,spares.rst
top-25,dss_top,global route,,,,3,,,,6.780,spares.rst
top-26,dss_top,global route,,,,2,,,,6.780,spares.rst
top-27,dss_top,GDS,0.399,0,0.022,1,0,9324,58.2,6.780,spares.rst
top-28,dss_top,GDS,0.529,0,0.012,3,0,,,6.780,release_1_1.rst
top-29,dss_top,GDS,0.439,0,0.048,5,0,,,6.780,release_1_1.rst
top-30,dss_top,GDS,0.567,0,0.037,0,0,9319,58.1,6.780,release_1_1.rst
eco1-1,dss_top,GDS (metal ECO on top-30),0.547,0,0.029,,0,10449,58.1,6.780,eco1.rst
site-28,dss_site,GDS,0.432,0,0.098,,0,29677,70.6,1.492,power.rst
site-m1,dss_site,GDS (compare isolation alone; idle-register gates held open),0.436,0,0.066,2,0,,,1.492,power.rst
site-29,dss_site,GDS,0.442,0,0.082,12,0,,,1.492,power.rst
site-29d64,dss_site,global route (place density 0.64),0.13,0,,2,,,,1.492,power.rst
site-29d60,dss_site,global route (place density 0.60),0.03,0,,12,,,,1.492,power.rst
top-31,dss_top,GDS,-4.997,-1253.28,-1.551,,0,,,6.780,power.rst
top-32,dss_top,GDS,0.608,0,0.036,,0,,,6.780,power.rst
top-33,dss_top,GDS,0.303,0,0.068,1,0,,,6.780,power.rst
site-30,dss_site,GDS (command pins 2.5 ns in; ties 1.0 ns),0.48,0,,1,0,27281,65.3,1.492,cells.rst
site-31,dss_site,global route (site-30 at place density 0.65),,,,1,,,,1.492,cells.rst
site-32,dss_site,GDS (site-30; route estimate aimed at 90%),0.384,0,0.084,0,0,27392,65.1,1.492,cells.rst
site-33,dss_site,global route (site-32; ties shared within 20 um),,,,3,,,,1.492,cells.rst
site-34,dss_site,GDS (site-32; two strap via columns on the tracks),0.405,0,0.085,1,0,27367,65.0,1.492,cells.rst
site-35,dss_site,global route (site-34 without pin buffers),,,,1,,,,1.492,cells.rst
site-36,dss_site,global route (site-34 with placement screens; seeds 2 and 3),,,,0 and 3,,,,1.492,cells.rst
site-37,dss_site,GDS (site-34 without pin buffers and with screens; sign-off electrical fails),0.471,0,0.071,0,0,26873,64.2,1.492,cells.rst
site-38,dss_site,GDS (site-34 with screens; release 2.1),0.401,0,0.077,0,0,27232,64.9,1.492,cells.rst
top-34,dss_top,global route (site-37 views),,,,1,,,,6.780,cells.rst
top-35,dss_top,global route (top-34; hclk gates balanced),,,,2,,,,6.780,cells.rst
top-36,dss_top,global route (top-34; band south half at 20%),,,,5,,,,6.780,cells.rst
top-37,dss_top,global route (top-35 at seed 2),,,,2,,,,6.780,cells.rst
top-38,dss_top,global route (top-35 at seed 3),,,,3,,,,6.780,cells.rst
top-39,dss_top,GDS (top-35 with site-38 views),0.792,0,0.090,2,0,10525,,6.780,cells.rst
top-40,dss_top,global route (top-39; AHB read data registers at their ports),,,,0,,,,6.780,cells.rst
top-41,dss_top,global route (top-40 at seed 2),,,,1,,,,6.780,cells.rst
top-42,dss_top,global route (top-40 at seed 3),,,,3,,,,6.780,cells.rst
top-43,dss_top,GDS (top-40 by make flow; release 2.1),0.545,0,0.066,0,0,10119,58.8,6.780,cells.rst
top-44,dss_top,global route (top-43 at seed 2),,,,0,,,,6.780,routing_margin_top.rst
top-45,dss_top,global route (top-43 at seed 3),,,,1,,,,6.780,routing_margin_top.rst
top-46,dss_top,global route (top-43; TopMetal1 over the tables at one track a gcell),,,,1,,,,6.780,routing_margin_top.rst
top-47,dss_top,global route (top-46 at seed 2),,,,3,,,,6.780,routing_margin_top.rst
top-48,dss_top,global route (top-46 at seed 3),,,,4,,,,6.780,routing_margin_top.rst
top-49,dss_top,global route (top-46 one gcell further in from each table edge),,,,1,,,,6.780,routing_margin_top.rst
top-50,dss_top,global route (top-49 at seed 2),,,,1,,,,6.780,routing_margin_top.rst
top-51,dss_top,global route (top-49 at seed 3),,,,8,,,,6.780,routing_margin_top.rst
top-52,dss_top,global route (top-43; strip screens at the tables' south ends),,,,0,,,,6.780,routing_margin_top.rst
top-53,dss_top,global route (top-52 at seed 2),,,,2,,,,6.780,routing_margin_top.rst
top-54,dss_top,global route (top-52 at seed 3),,,,0,,,,6.780,routing_margin_top.rst
top-55,dss_top,global route (top-52 with screens at both ends),,,,1,,,,6.780,routing_margin_top.rst
top-56,dss_top,global route (top-55 at seed 2),,,,1,,,,6.780,routing_margin_top.rst
top-57,dss_top,global route (top-55 at seed 3),,,,5,,,,6.780,routing_margin_top.rst
top-58,dss_top,global route (top-43; answer registers above the hrdata ports),,,,3,,,,6.780,routing_margin_top.rst
top-59,dss_top,global route (top-43; TopMetal1 at one track at the table ends),,,,0,,,,6.780,routing_margin_top.rst
top-60,dss_top,global route (top-59 at seed 2),,,,0,,,,6.780,routing_margin_top.rst
top-61,dss_top,global route (top-59 at seed 3),,,,1,,,,6.780,routing_margin_top.rst
top-62,dss_top,global route (top-43; TopMetal1 tracks 3.28 um apart),,,,0,,,,6.780,routing_margin_top.rst
top-63,dss_top,global route (top-62 at seed 2),,,,0,,,,6.780,routing_margin_top.rst
top-64,dss_top,global route (top-62 at seed 3),,,,0,,,,6.780,routing_margin_top.rst
top-65,dss_top,global route (top-43; TopMetal1 tracks 3.6 um apart),,,,0,,,,6.780,routing_margin_top.rst
top-66,dss_top,global route (top-65 at seed 2),,,,1,,,,6.780,routing_margin_top.rst
top-67,dss_top,global route (top-65 at seed 3),,,,0,,,,6.780,routing_margin_top.rst
top-68,dss_top,global route (top-65; TopMetal1 cut beside the table straps),,,,0,,,,6.780,routing_margin_top.rst
top-69,dss_top,global route (top-68 at seed 2),,,,3,,,,6.780,routing_margin_top.rst
top-70,dss_top,global route (top-68 at seed 3),,,,0,,,,6.780,routing_margin_top.rst
top-71,dss_top,global route (top-62 with the cut of top-68),,,,2,,,,6.780,routing_margin_top.rst
top-72,dss_top,global route (top-71 at seed 2),,,,3,,,,6.780,routing_margin_top.rst
top-73,dss_top,global route (top-71 at seed 3),,,,0,,,,6.780,routing_margin_top.rst
top-74,dss_top,global route (top-76's flow at seed 4),,,,1,,,,6.780,routing_margin_top.rst
top-75,dss_top,global route (top-76's flow at seed 5),,,,2,,,,6.780,routing_margin_top.rst
top-76,dss_top,GDS (top-65 by make flow),0.676,0,0.024,0,0,10010,58.5,6.780,routing_margin_top.rst
top-77,dss_top,GDS (top-76 with hold margin 0.15 in every step),0.682,0,0.084,1,0,,,6.780,routing_margin_top.rst
top-78,dss_top,GDS (top-76 with hold margin 0.15 after global route),0.685,0,0.057,0,0,10424,58.5,6.780,routing_margin_top.rst
top-79,dss_top,global route (top-78 at seed 2),,,,1,,,,6.780,routing_margin_top.rst
top-80,dss_top,global route (top-78 at seed 3),,,,4,,,,6.780,routing_margin_top.rst
top-81,dss_top,global route (top-78 at seed 4),,,,2,,,,6.780,routing_margin_top.rst
top-82,dss_top,global route (top-78 at seed 5),,,,6,,,,6.780,routing_margin_top.rst
site-39,dss_site,global route (site-38; shifter cells padded by one site a side; seeds 1 / 2 / 3),,,,1 / 0 / 0,,,,1.492,routing_margin.rst
site-40,dss_site,GDS (site-38; shifter cells padded by two sites a side; at global route seeds 2 and 3 left 0 and 1),0.380,0,0.067,0,0,27108,64.7,1.492,routing_margin.rst
site-41,dss_site,global route (site-38; screen east of the waveform SRAM up to the north edge; seeds 1 / 2 / 3),,,,0 / 0 / 0,,,,1.492,routing_margin.rst
site-42,dss_site,GDS (site-40 and site-41; function cells over the goal; at global route seeds 2 and 3 left 0 and 0),0.418,0,0.068,0,0,27418,65.1,1.492,routing_margin.rst
site-43,dss_site,global route (site-42; corridor blockage through its mouth; seeds 1 / 2 / 3),,,,0 / 1 / 1,,,,1.492,routing_margin.rst
site-44,dss_site,global route (site-42; lower banks' readback select fenced into the band; seeds 1 / 2 / 3),,,,71 / 61 / 44,,,,1.492,routing_margin.rst
site-45,dss_site,global route (site-40; two rows of blockage east of the waveform SRAM; seeds 1 / 2 / 3),,,,0 / 1 / 0,,,,1.492,routing_margin.rst
site-46,dss_site,GDS (site-40 at seed 4; function cells over the goal),0.405,0,0.085,0,0,27835,65.6,1.492,routing_margin.rst
site-47,dss_site,GDS (site-40 at seed 5),0.457,0,0.058,1,0,27163,65.2,1.492,routing_margin.rst
site-48,dss_site,GDS (site-40 with metal fill by make flow; release 2.2),0.364,0,0.072,0,0,27108,64.7,1.492,release_2_2.rst
top-83,dss_top,GDS (site-48 views; signal tracks 3.6 um apart on TopMetal1; hold repaired after routing; metal fill; release 2.2),0.782,0,0.069,0,0,10389,58.4,6.780,release_2_2.rst
top-84,dss_top,global route (top-83 at seed 4),,,,0,,,,6.780,routing_margin_top.rst
top-85,dss_top,global route (top-83 at seed 5),,,,0,,,,6.780,routing_margin_top.rst
site-49,dss_site,GDS (ECO 2 in metal on site-48: 9 spares and 28 nets routed again; metal fill drawn again; release 2.3),0.364,0,0.072,0,0,27117,64.7,1.492,eco2.rst
top-86,dss_top,GDS (ECO 2 in metal on top-83 with site-49: 2 spares and 7 nets routed again; metal fill drawn again; release 2.3),0.782,0,0.069,0,0,10391,58.4,6.780,eco2.rst
site-50,dss_site,GDS (release 2.4's first RTL: starts decided at their strobe; an inner site acting with the outer one),0.381,0,0.080,0,0,27971,67.1,1.492,release_2_4.rst
top-87,dss_top,GDS (release 2.4's first RTL with site-50's views),0.445,0,0.073,6,0,10342,,6.780,release_2_4.rst
site-51,dss_site,GDS (site-50 with the search array synthesized as a unit of its own),0.41,0,,,0,28445,66.6,1.492,release_2_4.rst
site-52,dss_site,GDS (site-50 with every fan-out tree left to placement in synthesis),0.34,0,,,0,28423,66.8,1.492,release_2_4.rst
site-53,dss_site,GDS (release 2.3's RTL with release 2.4's flow; the base of the cell goals),0.44,0,,,,26919,64.6,1.492,release_2_4.rst
site-54,dss_site,GDS (the bubble count cleared at the start; TOP_ID 0x0D55_0004),0.383,0,0.076,0,0,27645,66.1,1.492,release_2_4.rst
top-88,dss_top,GDS (site-54's views),0.822,0,0.074,4,0,10137,,6.780,release_2_4.rst
top-89,dss_top,GDS (top-88 with 50 rounds of global routing allowed),,,,4,,,,6.780,release_2_4.rst
top-90,dss_top,GDS (top-88 with Metal2's global-route reserve at 0.6),0.63,0,,2,0,,,6.780,release_2_4.rst
site-56,dss_site,global route (site-54 at seed 4),,,,0,,,,1.492,release_2_4.rst
site-57,dss_site,global route (site-54 at seed 5),,,,1,,,,1.492,release_2_4.rst
top-91,dss_top,global route (top-88 at seed 4),,,,1,,,,6.780,release_2_4.rst
top-92,dss_top,global route (top-88 at seed 5),,,,1,,,,6.780,release_2_4.rst
site-55,dss_site,GDS (site-54 with every input port buffered and the port buffers kept from the repairs; release 2.4),0.377,0,0.078,0,0,27685,66.2,1.492,release_2_4.rst
top-93,dss_top,GDS (site-55's views; release 2.4),0.676,0,0.108,20,0,10363,58.9,6.780,release_2_4.rst
site-58,dss_site,GDS (release 2.5: the strobe, set-up and reference repairs; TOP_ID 0x0D55_0005),0.475,0,0.080,0,0,28533,67.1,1.492,release_2_5.rst
site-59,dss_site,global route (site-58 at seed 4),,,,0,,,,1.492,release_2_5.rst
site-60,dss_site,global route (site-58 at seed 5),,,,0,,,,1.492,release_2_5.rst
top-94,dss_top,GDS (site-58's views; the strobe unit before its last change),0.654,0,0.100,0,0,10824,58.9,6.780,release_2_5.rst
top-95,dss_top,global route (top-94 at seed 4),,,,2,,,,6.780,release_2_5.rst
top-96,dss_top,global route (top-94 at seed 5),,,,11,,,,6.780,release_2_5.rst
top-97,dss_top,GDS (site-58's views; the STROBE write's sharing judged with and without the step side by side; sign-off's antenna check failed on u_site0/upx_rdata[8]),0.732,0,0.105,13,0,10639,59.1,6.780,release_2_5.rst
top-98,dss_top,global route (top-97 at seed 4),,,,0,,,,6.780,release_2_5.rst
top-99,dss_top,global route (top-97 at seed 5),,,,0,,,,6.780,release_2_5.rst
top-100,dss_top,GDS (top-97 with Metal5 and TopMetal1 barred in the die-edge strips beside the outer sites; release 2.5),0.732,0,0.105,13,0,10639,59.1,6.780,release_2_5.rst
top-101,dss_top,global route (top-100 at seed 4),,,,0,,,,6.780,release_2_5.rst
top-102,dss_top,global route (top-100 at seed 5),,,,0,,,,6.780,release_2_5.rst
