The repair after routing with a slew margin
===========================================

This record covers chain 16: make eco and its threshold swaps changed so that no pin leaves the repair near its slew limit, run on chain 15's whole route dr-11 (commits 036023c, a9c30f8 and 16ad39c), through the final stage, the Vt ECO and its views. Sign-off has not been run on chain 16.

The cause
---------

On chain 15 sign-off read 18 pins over the 320 ps slew limit at SS on final-4 and vt-4 (so-5, so-vt5), twelve of them the SE pins of the edge builder's cloned clock gates on net10013. That net is the output of a buffer (wire10013) that make eco's repair_design put on scan_en's tree. The repair ran on dr-11's extraction, and its log warned that it had no estimated parasitics (EST-0027): a net that the repair made had no wire at all to it, so it judged net10013 within the limit. The stage's own report after the repair listed the buffer's input at 326 ps, and on the whole new route the net reached 349 ps. The stage went on with 13 pins over the limit on its own figures, and the threshold swaps after the route could not mend pins whose drivers were at SLVT already.

Calibration of the estimate
---------------------------

Each probe read the slew of every pin over 150 ps on one model of the wires and compared it with dr-11's extraction (5_route.spef), over the pins that both list. The ratio is the extracted slew over the estimate, for the pins that the estimate puts over 200 ps.

============================================== ====== ====== ====== ======= ==========================
Estimate (database)                            Pins   Median 99th   99.9th  Pins over 320 ps extracted
                                                                            and at most 272 estimated
============================================== ====== ====== ====== ======= ==========================
global route, platform values (5_grt.odb)      12,886 1.119  1.310  1.365   256
global route, M2 to M7 capacitance x1.2        19,205 0.971  1.125  1.170   5
global route, capacitance and resistance x1.2  19,810 0.961  1.114  1.160   4
cell places, platform values (5_grt.odb)       11,833 1.154  1.358  1.513   542
cell places, wire capacitance x1.3             20,674 0.942  1.122  1.292   14
eco-4's extraction (final.spef) against dr-11  14,671 0.995  1.081  1.217   0
============================================== ====== ====== ====== ======= ==========================

Every pin over 320 ps in dr-11's extraction is over 150 ps in each estimate, so each enters the comparison. The last row is route against route: between dr-11 and the whole new route after eco-4, pins moved by up to 8% at the 99th percentile, and no pin at or under 272 ps in dr-11 went over 320 ps. The pins over 320 ps after eco-4 were the twelve SE pins (334 ps in dr-11 already) and six predictor pins that went from 273 to 287 ps to 321 to 325 ps.

The repair
----------

make eco now estimates every net from cell places with the wire capacitance raised by 30%, then reads dr-11's extraction over it, so that a net the repair leaves as it was keeps its extracted parasitics and a net that it makes or changes is estimated. repair_design keeps 15% below each slew and capacitance limit (272 ps for slew); the setup repair keeps the design repair's buffers (-skip_buffer_removal) and the design repair runs again after it; the stage stops if any pin is over its limit after legalization. The estimate on the global route, which correlates better, stopped the repair (RSZ-0074: the route of one buffered net reached 11 of its 15 pins, both with the guides kept in the database and with a new global route). A probe with both repairs run once ended with 9 predictor pins at 343 to 380 ps after the setup repair had taken out 5 buffers; that is why the design repair runs again.

After the repair every signal wire is taken out and the whole block is routed again globally with the grt stage's settings. The incremental global route of the 8,394 touched nets ran on one thread for over 25 minutes in a probe without ending, and was stopped.

eco-5 on dr-11 (``make signoff THREADS=12``, commit a9c30f8, chain 15's build folder):

================================ ==========================================================================
Step                             Result
================================ ==========================================================================
before, dr-11's extraction       setup -87.6 ps (TNS -3.129 ns), hold -10.3 ps, 2,262 slew pins, 1 cap pin
repair_design, 15% margin        828 slew and 8 capacitance nets, 1,168 buffers in 657 nets, 445 resized
repair_timing -setup             78 endpoints to 0, 80 resized (70 to a faster Vt), 5 buffers
repair_design again              3 nets, 6 buffers
repair_timing -hold              118 endpoints, 52 buffers; hold +3.1 ps
after legalization               setup 0.0 ps, hold +3.1 ps, 0 slew and 0 capacitance pins over the limit
stage time                       14.7 min
================================ ==========================================================================

The detailed route of the whole block from the new guides ended with no violation after five passes (57,154, 8,977, 6,531, 137, 0) in 1 h 38 min of the router on 12 threads, peak 47.8 GB: 1.672 m of wire, 2,209,917 vias (eco-4: 1.674 m, 2,206,219).

The threshold swaps
-------------------

On eco-5's extraction hold failed at FF before any swap: 21 endpoints, worst -6.1 ps (u_edge.u_left_store.cr[1][37] to cr[0][39] through two hold buffers at RVT), setup -38.1 ps at SS. The swap stage took back 3 of the 55 listed clock buffers and still failed hold at FF (-6.1 ps), so it stopped (FLW-0106). Each failing path ran from a launch register at LVT through hold buffers or an inverter already at RVT, with the capture clock 55 to 63 ps later than the launch clock. The stage now sends the launch register of each hold path still failing to its next slower threshold where the setup slack at its outputs is at least 50 ps, in rounds. Two first versions read the cells of each path and stopped the session on an assertion in the timer's path expansion, once after swaps and once after a setup slack read; the stage now lists a round's registers before any other query.

swap-4 and final-5 (``make signoff THREADS=12``, commit 16ad39c, after eco-5's database; the stage's probe on the same inputs gave the same figures):

================================ ==========================================================================
Step                             Result
================================ ==========================================================================
before any swap                  setup -38.1 ps (TNS -0.232 ns) at SS, hold +15.8 ps at SS and -6.1 ps
                                 (TNS -0.033 ns) at FF
listed clock buffers             55 listed, 3 taken back for hold, 52 to RVT
launch registers for hold        18 in round 1, 2 in round 2, none in round 3
setup swaps                      36 endpoints, 26 cells to a faster threshold
slew swaps                       2 drivers to SLVT in round 1, none in round 2
after                            setup +3.3 ps at SS, hold +0.1 ps at FF and +15.8 ps at SS, no slew or
                                 capacitance pin over its limit at SS or FF on eco-5's extraction; 100
                                 cells swapped, SLVT 8.17%, LVT 26.43%, RVT 65.40% of 180,109
final-5 (its own extraction, SS) setup +3.29 ps, hold +0.15 ps; no slew or capacitance pin in the stage's
                                 electrical report
================================ ==========================================================================

The final stage reads SS alone; its hold figure (+0.15 ps) is under the swap stage's +15.8 ps at SS on eco-5's extraction, and the path behind it has not been read.

vt-5, make vt_eco on final-5 in the same run (15 min 25 s):

================================ ================== ==================
Figure (the stage's own timing)  final-5            vt-5
================================ ================== ==================
SLVT / LVT / RVT of 180,388      8.2% / 26.5% /     1.6% / 7.5% /
                                 65.3%              90.9%
leakage at TT                    311.9 uW           124.8 uW (-60.0%)
setup at SS                      +3.3 ps            +3.3 ps
hold at FF                       +0.1 ps            +1.2 ps
slew or capacitance pins         0                  0
================================ ================== ==================

The stage times SS, FF and TT on final-5's extraction; chain 15's run of it on final-4 found 19 slew or capacitance pins before its swaps and after them. The pending row for sign-off's electrical group was taken out on this reading and later put back with so-vt5's figures, since the newest sign-off of the delivered database (vt-4) fails electrical and no sign-off run has read chain 16.

Not run
-------

- Sign-off on chain 16 (make signoff's two configurations, about 3.5 h with nothing else running) and the project's checks on vt-5: make signoff built the views of vt-5 (views-2, SS and FF each in a session of its own) and was stopped as its first sign-off run began, when the session's time ran out.
- make signoff from an empty build folder: chain 16 starts at make eco from chain 15's dr-11.
