The registered ready's chain routed and repaired
=================================================

This record covers chain 14: commit 1bd1a70's RTL and flow (with make eco's router retry of commit 1873a96) run again from an empty build folder, through the whole detailed route (dr-10), make eco on the route's parasitics (eco-1, whose route stopped, and eco-2, whose route finished), the threshold swaps on the repaired route (swap-1), the final stage, and the sign-off runs on those final databases.

Chain 14 to the global route
----------------------------

``make grt THREADS=10`` on commit a179707 (whose flow and RTL equal 1bd1a70's) from an empty build folder. Synthesis gives the same 22,428 um2 of cells and outline as synth-9 (core 347.76 x 173.88 um). The later stages did not repeat chain 13's figures at the same thread count and commit; both are kept.

========== ========== ========== ========= ========== ==========================================================
Stage      Time (s)   WNS (ps)   TNS (ns)  Hold (ps)  Notes
========== ========== ========== ========= ========== ==========================================================
synth-10   295                                        22,428 um2 of cells
gpl        594        ideal                           10 threads
place-11   390        -10.19     -0.049    +5.71      after repair_timing (4,808 slew buffers)
cts-13     415 + 514  +0.53      0         +4.68      4,306 hold buffers; SRAM clock pins at 370 to 402 ps
grt-13     1,141      -2.48      -0.003    +2.89      0 overflow, 2.075 m of wire (M2 61%, M3 64% used), 76 hold
                                                      buffers; 179,115 cells
========== ========== ========== ========= ========== ==========================================================

Before its repair the global route's parasitics gave -130.4 ps on 439 endpoints and hold -19.8 ps; repair_design added 245 buffers on 149 slew misses, and the setup repair resized 227 cells (172 to a faster Vt) and added 79 buffers. The stage report after the incremental route reads -2.48 ps, on the edge builder's left read select into the above-row filter (u_edge.left_read_select[55] to u_edge.u_above.filtered_current[32]), and 81 lines of the electrical report over the slew limit (worst u_pred.g107598/B2, 599 ps).

dr-10: the whole route
----------------------

``make route THREADS=12``, with nothing else running on the machine. The router alone peaked at 47.8 GB and ran with about 16 GB in swap, and still took 95 minutes in all (5,705 s), against dr-8's 2 h 40 min on 12 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 58974.
   [INFO DRT-0267] cpu time = 03:25:17, elapsed time = 00:21:38, memory = 46920.58 (MB), peak = 47803.02 (MB)
   [INFO DRT-0199]   Number of violations = 9188.
   [INFO DRT-0267] cpu time = 04:54:31, elapsed time = 00:36:59, memory = 40095.80 (MB), peak = 47803.02 (MB)
   [INFO DRT-0199]   Number of violations = 7272.
   [INFO DRT-0199]   Number of violations = 161.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:48:12, elapsed time = 01:26:51, memory = 38790.07 (MB), peak = 47803.02 (MB)

The route has no violation after six passes, 1.703 m of wire (M2 256 mm, M3 460 mm, M4 363 mm, M5 322 mm, M6 216 mm, M7 85 mm) and 2.224 million vias; 682,054 fillers were placed after it, and check_antennas finds no violation.

The final stage on the route as the router left it (FINAL_FROM=5_route.odb, into a folder of its own, a fallback beside make eco) reports setup -126.0 ps at SS on the route's extraction (TNS -6.688 ns) and hold +4.4 ps at SS. Every one of its ten worst paths is a predictor lane's tap select (u_pred.u_directional.g_lane[N].u_lane.position to above_tap; worst lane 1, position[9] to above_tap[30]), the paths that grt-13's repair had brought to within 3 ps on estimated wires.

eco-1: repair on the route's parasitics
---------------------------------------

``make eco THREADS=12``: extraction of dr-10, then repair at SS and FF on that extraction, legalization, and the incremental route of every net whose pins changed or moved. The stage's own reports, before and after the repair (both corners loaded, hold over both):

========================= ================ ================
Figure                    Before           After repair
========================= ================ ================
setup WNS, TNS            -126.0, -6.688   +0.1, 0
hold WNS, TNS             -5.7, -0.102     +3.0, 0
max slew violations       1,779            52
max capacitance           0                0
========================= ================ ================

repair_design resized 100 cells and added 338 buffers on 279 nets; the setup repair resized 189 cells (144 to a faster Vt) and added none; the hold repair added 127 buffers. 1,993 nets with new or moved pins were routed again.

The repair's detailed route ran its first two passes (16,565 and 886 violations, 29 and 34 minutes, about 41 GB) and then stopped in the third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_edge.edge_above\[1384\]$_DFF_P_/SE does not have access point
   [ERROR FLW-0091] detailed route of the repair failed: DRT-1231

The pin's net had not been touched by the repair; a moved neighbour had taken its access point. The stage's retry (commit 1873a96) looked for the pin in the error that reaches Tcl, which carries only the code, so it stopped at once and no repaired database was saved. From commit 14a339e the retry reads the pin from the router's last DRT-1231 line in the stage's log, takes that net's wires out and routes again; finding the pin and its net by that name was tried on dr-10's final database, but the retry itself has not run. The stage costs about 1 h 20 min on this machine, which did not leave time for the final stage and sign-off of a repaired route before this record was written.

so-dr10: sign-off groups on dr-10 before make eco
-------------------------------------------------

``signoff run signoff/recon_tile.toml -j 14 --only`` every group but lock, design, bench, coverage, mutants, gatesim, drc, lvs, goals and record (signoff 1.6d, commit 1873a96's configuration, without --record), on the final database of dr-10 as the router left it. The groups left out ran in CI on this machine (lock, design, bench, coverage, mutants: pass on a clean checkout of a179707 with an empty HOME, 30 min at THREADS=4 beside the flow), on their own (goals), or last on dr-8 (drc, lvs and gatesim pass in so-dr8-all).

============== ========= ================================================================================================
Group          Result    Figures
============== ========= ================================================================================================
size,          pass      equiv 6 of 6 (compared with scan_en = 0), grid 7 of 7, macros 15 of 15, placement 4 of 4, power
structure,               3 of 3, parasitics 3 of 3, corners 11 of 11, crossings 2 of 2
equiv, power,
placement,
grid,
parasitics,
corners,
macros,
crossings
rtl            fail 7/8  every compare item passes (129 of 98,932 compare points on 20,000 random cycles); the one
                         failure is the pending row recon_tile:rtl, which no longer matches a miss and is removed: the
                         SRAM gate clones named _clone_900 and up pair with their RTL gates
slack          open      setup at SS, func: -126 ps on 189 of 68,050 endpoints, TNS -6.688 ns, worst
               33/36     u_pred.u_directional.g_lane[1].u_lane.position[9] to above_tap[30]; hold at FF -5.7 ps on 48
                         endpoints (u_edge.u_left.build[748] to u_edge.edge_left[898]), both modes; hold at SS and TT pass
electrical     open 1/13 1,779 pins over the 320 ps slew limit at SS (worst u_pred.g107598/B2, 573 ps), 24 at TT, 9 at FF;
                         one output over 23.04 fF at each corner (worst u_itx.g50801/Y, 23.98 fF at FF)
ir             open 0/2  VDD 2.73% (19.1 mV at delaybuf_69_core_clk), VSS 2.90% (20.3 mV at a clock buffer of the
                         transform's gate clone 58), against 2%; 187 and 170 feed points
rebuilt,       N/A       no view listed, nothing frozen, the kit has no antenna rules
frozen,
antenna
clocks         open 9/10 port skew at SS 60.1 ps against 50 (4 of 1,054 port registers, earliest
                         u_edge.u_left.pair_sum[84] at 400.9 ps, mean 461 ps); clock slew at TT now passes
sdc,           pass      sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3
constrained,
exceptions
routing        fail 6/7  every routing item passes (1.704 m of wire); the one failure is the pending row
                         recon_tile:routing, which no longer matches a miss and is removed
levels, faults N/A       no hardened block; no fault listed
============== ========= ================================================================================================

Setup and electrical are the route's own misses before make eco, the same that eco-1's repair met on the same parasitics. The hold miss at FF is new against the flow's report, which timed hold at SS only in the final stage; eco-1 counted both corners (-5.7 ps before its repair, as here). The drop fell from 4.94% (dr-5's grid) to 2.73% with the M9 straps at 10.8 um, and is still over the limit; both worst points lie by the north edge, where the SRAM stacks take the rows and the grid under them.

The run ended SIGNOFF FAIL (13 passed; rtl and routing failed only on their stale pending rows; ir, slack, clocks and electrical open), with 97.8 mW on the workload. Of the seven groups whose results so-dr8-all lost, sdc, exceptions, constrained, clocks, ir and routing are now judged on a routed database of the current RTL, and goals on its RTL. The clock tree with gates split by a 30 um span clears the TT clock slew items that failed on dr-5 (154 pins) and that a probe of our own found on dr-8 (308 pins); four port registers of the edge builder's left store come 60 ps before the ports' mean. The project's own clock report was not run on dr-10.

eco-2: the repair routed in full
--------------------------------

The route of eco-1 stopped where the old wire of u_edge.edge_above[1384]'s SE net still touched that pin inside a router worker whose box held none of the pin's access points (the router's check in its worker set-up, read from its source). make eco compared each net's pins by instance place and orientation only, so the nets of the 289 cells that the repair resized in place kept their old wires, although a new master's pins need not lie where the old ones did. From commit 5383367 the comparison takes in each cell's master, and those nets are routed again too.

``make eco THREADS=12`` on commit 5383367, on dr-10's extraction, with nothing beside it (one probe of two threads aside): the repair is eco-1's to the figure (the same database, parasitics and thread count), and 2,528 nets with new, moved or resized pins were routed again in place of 1,993. The detailed route finished in 1 h 8 min, peak 47.4 GB, with no retry:

========== ============ ==========
Pass       Violations   Time
========== ============ ==========
0          16,330       29 min 57 s
1          791          33 min 58 s
2          428          2 min 42 s
3          13           1 min 30 s
4          0            7 s
========== ============ ==========

1.709 m of wire and 2.244 million vias; 680,820 fillers. The stage took 5,021 s. The final stage on it (FINAL_FROM=5_eco.odb) read setup -21.43 ps at SS (TNS -0.111 ns), again on the predictor's lane tap selects (worst lane 1, position[9] to above_tap[30]), and hold +3.32 ps at SS: the repair had met setup on the parasitics of the route before it, and the nets that it routed again came out otherwise.

swap-1: setup repair by threshold swaps
---------------------------------------

A cell and its faster-threshold twin share outline and pins in this kit, so a swap needs neither placement nor routing. make eco now ends with a stage of three sessions (flow/recon_tile/eco_swap.tcl, commit d275c01): extraction of the repaired route; repair_timing -setup -sequence vt_swap with 3 ps of margin on that extraction at SS and FF, which lists its swaps and saves nothing; and the listed swaps applied to the repaired route read afresh. The second session needs the global router's incremental mode open, since the router follows each swap through a database callback (without it the session stopped with signal 11 in GlobalRouter::addDirtyNet); in a first trial the database written after closing that mode had unrouted nets (the final stage stopped with FLW-0080), so the database is written by the third session instead. The stage's own figures:

======================= ================ ================
Figure                  Before           After
======================= ================ ================
setup at SS (WNS, TNS)  -21.4, -0.111    +3.0, 0
hold at SS              +9.7             +9.7
setup at FF             +93.0            +93.0
hold at FF              +2.7             +2.7
SLVT share of cells     8.19%            8.21%
======================= ================ ================

35 cells moved to a faster threshold (a first trial without margin stopped at +0.4 ps on 20). The final stage on the result (final-s1) reads setup +3.01 ps and hold +3.32 ps at SS on its own extraction, with 64 lines over the slew limit in its electrical report. The project's checks on final-s1: check_layout passes utilization (53.8% at the outline, 65.3% as placed), aspect (2.000), pin sides (223 of 223) and the Vt mix (SLVT 8.2%, RVT 65.5%, LVT 26.3% of 179,580 cells); the clock report gives register skew of 113 ps at SS and 73 ps at FF against 60 (earliest u_edge.u_left.pair_sum[64] at 395 ps at SS, latest u_itx.u_engine.values[652] at 507 ps), and the SRAM clock pins 65 ps (SS) and 48 ps (FF) ahead of the registers' mean, against a plan of about 60.

so-s1: whole sign-off on final-s1
---------------------------------

``signoff run signoff/recon_tile.toml -j 12 --record`` (signoff 1.6d) from a checkout of commit d275c01, on final-s1's database and GDS, in 93 minutes, with make vt_eco (3 threads) and two short probes beside it. It ended SIGNOFF FAIL: 23 groups pass, slack failed only on its pending row (which no longer matched a miss and is removed), and ir, clocks, electrical and goals are open on their rows.

============== ========= ================================================================================================
Group          Result    Figures
============== ========= ================================================================================================
lock, size,    pass      design 14 of 14, bench 15 of 15, coverage 99.37% of lines and 98.60% of branches, mutants 29 of
structure,               30 and 16 of 20 (survivors 24, 92, 93, 101, 102), gatesim 24 of 24, equiv 6 of 6 (scan_en = 0),
design, bench,           crossings 2 of 2
coverage,
mutants,
gatesim,
equiv,
crossings
rtl            pass 7/7  129 of 98,932 compare points rest on 20,000 random cycles
placement,     pass      placement 4 of 4, grid 7 of 7, macros 15 of 15, routing 6 of 6 (1.709 m of wire, 2,243,647 vias,
grid, macros,            no router violation), parasitics 3 of 3, corners 11 of 11
routing,
parasitics,
corners
drc, lvs       pass      drc 3 of 3 on the deck's 126 of 630 windows (76,631 markers in 16 rules that stock blocks break
                         too, not judged); lvs 7 of 7 (metal and vias traced to the cells' pins; the kit has no LVS deck)
sdc,           pass      20 of 20, 19 of 19, 3 of 3
constrained,
exceptions
slack          pass      every timing item passes in both modes at SS, TT and FF: setup +3.0 ps at SS (the filter-intra
               36/37     patch engine's carry_q[115] to near[42]), +63.0 ps at TT, +93.0 ps at FF; hold +9.1 ps at SS,
                         +6.8 ps at TT, +2.7 ps at FF (u_edge.u_left.build[152] to build[1146]); the one failure was the
                         stale pending row
power          pass      97.8 mW on the workload (leakage 1.25 mW at TT)
electrical     open      64 pins over the 320 ps slew limit at SS in each mode (worst u_pred.g81659/B2, 366 ps); TT, FF
               11/13     and capacitance pass
clocks         open 9/10 port skew at SS 59.6 ps against 50 (4 of 1,054 port registers, earliest u_edge.u_left.pair_sum[84]
                         at 395.6 ps, mean 455.3 ps); TT and FF port skew and TT clock slew (48.9 ps) pass
ir             open 0/2  VDD 2.733% (19.1 mV at delaybuf_69_core_clk), VSS 2.901% (20.3 mV at a clock buffer of the
                         transform's gate clone 58), against 2%
goals          open 0/3  superblock cycles 20,166 against 1,700; 4x4 latency 45 against 20; filter-intra 22.25 against 2
============== ========= ================================================================================================

This is the first whole sign-off in which setup and hold pass at every corner and mode, and the first with sdc, constrained, exceptions, clocks, ir, routing and goals judged in the same run as drc, lvs and gatesim. runs/signoff.csv holds its figures.

swap-2: slew by threshold swaps
-------------------------------

The 64 slew pins of so-s1 sit on nets whose drivers are weak for their wire. From commit 81f9a6a the swap stage, after its setup swaps, takes the driver of each pin over its limit to its fastest-threshold twin, in rounds while a round finds one. A first version looked the drivers up by name in the database, whose names do not escape bus brackets as the timer's do, and missed the flops among them (9 drivers swapped, 12 pins left); the stage now keeps the timer's instances. On the stage's own timing, at SS and FF on eco-2's extraction: 12 drivers swapped in the first round and none in the second; no pin is left over the slew limit; setup +3.0 ps at SS, hold +9.7 ps at SS and +2.7 ps at FF, as before; SLVT 8.22% of cells. 47 cells in all moved to a faster threshold. This chain ran in a build folder of its own (hard links to chain 14's databases up to eco-2), so that so-s1 could go on reading final-s1.

so-s2: whole sign-off on final-s2
---------------------------------

``signoff run signoff/recon_tile.toml -j 12 --record`` (signoff 1.6d) from a checkout of commit bfffb74 (flow of 81f9a6a, pending rows of so-s1's figures), on final-s2's database and GDS, with make vt_eco and a sign-off of its result beside it. Every group that passed in so-s1 passes again, and electrical now passes too (13 of 13): no pin over a slew or capacitance limit at any corner in either mode. slack passes 36 of 36 with the same figures as so-s1 (setup +3.0 ps at SS, hold +2.7 ps at FF). clocks (port skew 59.6 ps at SS against 50, 4 of 1,054 port registers) stays open. ir (2.733% on VDD, 2.901% on VSS) and the three goals stay open as in so-s1; routing passes 6 of 6. The run ended SIGNOFF OPEN: 25 groups pass, and ir, clocks and goals are open on their pending rows. runs/signoff.csv holds this run's figures.

Vt ECO on final-s2
------------------

``make vt_eco THREADS=3`` on final-s2 (20 min, beside so-s2): 43,829 swaps tried at a threshold of 120 ps of setup slack (38,736 kept), 10,238 at 50 ps (5,055 kept) and 3,224 at 20 ps (all taken back). SLVT 14,737 to 3,626 (8.2% to 2.0%), LVT 47,276 to 14,894, RVT 117,567 to 161,060 (65.5% to 89.7%) of 179,580 cells; standard-cell leakage at TT 309.8 to 137.0 uW (-55.8%); on the stage's own timing setup at SS +3.0 ps before and after, hold at FF +2.7 to +3.0 ps, no slew or capacitance pin before or after. ``signoff run signoff/recon_tile_vt.toml --only frozen,slack,electrical,clocks -j 3`` on its result: frozen 24 of 24 (no cell moved, no wire changed), slack 36 of 36 (setup +3.0 ps, hold +3.0 ps), electrical 13 of 13, and clocks 9 of 10, failing on the same port skew as the base (59.7 ps), which the pending list names for the base configuration only. The ECO's other groups and its whole run were not run.
