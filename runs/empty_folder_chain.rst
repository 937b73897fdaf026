The repaired flow from an empty build folder
============================================

This record covers chain 17: ``make signoff THREADS=12 SIGNOFF_JOBS=14`` on a clean checkout of commit d70f01c, started with an empty build folder, since the folder that held chains 15 and 16 is gone. It is the first chain in which every stage, from synthesis on, runs with make eco's slew and capacitance margin and the threshold swaps that slow launch registers for hold (commits 036023c to 16ad39c). The run went on in one make invocation, each stage after the one before, with nothing else running on the machine during the two detailed routes.

Stages up to the route
----------------------

================= ========== ==================================================================================
Stage             Time       Result
================= ========== ==================================================================================
synthesis         201 s
floorplan         24 s
gpl               419 s      routability mode: cells of crowded bins inflated by 7.65% in all
place             323 s      setup -5.41 ps at SS (TNS -0.030 ns), 60% utilization
cts (tree)        407 s
cts repair        397 s      setup -5.69 ps (TNS -0.007 ns), hold +3.74 ps, 4,314 hold buffers, 65% utilization
grt               727 s      no overflow (M2 60.9%, M3 63.4%, M4 50.9%), 2.061 m of wire; 279 tie cells; on the
                             route's parasitics before repair setup -84.2 ps (TNS -9.08 ns), hold -14.2 ps;
                             after repair setup -0.65 ps (one endpoint), hold +1.70 ps
route             6,178 s    no violation after eight passes (56,836, 8,970, 6,356, 114, 7, 2, 2, 0), 1.698 m of
                             wire, 2,205,398 vias, no antenna violation; router 1 h 35 min on 12 threads, peak
                             47.8 GB with up to 20 GB in swap; 678,517 fillers
extract           134 s
================= ========== ==================================================================================

The chain does not repeat chain 15's figures to the digit (grt-14 read -0.02 ps after its repair, this run -0.65 ps); the cause was not looked into.

make eco
--------

================================ ==========================================================================
Step                             Result
================================ ==========================================================================
before, the route's extraction   setup -86.3 ps (TNS -3.829 ns), hold -19.6 ps, 1,859 slew pins
repair_design, 15% margin        707 slew and 9 capacitance nets, 1,133 buffers in 598 nets, 336 resized
repair_timing -setup             76 endpoints, 76 resized (62 to a faster Vt), 15 buffers
repair_design again              nothing to repair
repair_timing -hold              103 endpoints, 34 buffers
after legalization               setup +0.1 ps, hold +3.0 ps, no slew and no capacitance pin over its limit
                                 on the stage's estimate; 7,747 nets with new, moved or resized pins
stage time                       787 s
================================ ==========================================================================

Every signal wire of 179,592 nets was then taken out and the block routed again, globally and then in detail in a session of its own.

The detailed route of the whole block from the new guides ended with no violation after six passes (56,225, 8,538, 6,409, 146, 10, 0) in 1 h 39 min of the router on 12 threads (the stage 6,479 s), peak 47.8 GB with up to 20 GB in swap: 1.702 m of wire, 2,224,623 vias, no antenna violation.

The threshold swaps
-------------------

The extraction of the new route took 143 s and the skew step 153 s: it listed 35 clock buffers of early branches, under which every register arrives before 419.0 ps against a register mean of 459.0 ps at SS. The swap step then stopped on FLW-0106 after 266 s, and make signoff with it, so no swap database, final stage, Vt ECO, views or sign-off run exists on this chain:

================================ ==========================================================================
Step                             Result
================================ ==========================================================================
before any swap                  setup -24.2 ps (TNS -0.311 ns) at SS, hold +3.4 ps at SS and -17.7 ps
                                 (TNS -0.274 ns) at FF; SLVT 8.01%, LVT 26.61%, RVT 65.38% of 180,495
listed clock buffers             35 to RVT, none taken back (no failing hold path's capture clock runs
                                 through one)
launch registers for hold        62 in round 1, 1 in round 2, none in round 3
after                            hold -7.6 ps at FF on 12 endpoints: the stage stops (FLW-0106)
================================ ==========================================================================

A copy of the swap step that lists the hold paths at FF before that check (same inputs, 12 threads) gives the twelve: six are scan shift paths from a register's QN to the next register's SI, worst u_itx.u_engine.values[393] to values[431] at -7.6 ps and values[1272] to values[452] at -6.3 ps, two of them in u_edge.u_above.build; one is the shift path from the input scan_in[7] (-3.4 ps); five are functional, u_edge.edge_desc[5], [16], [17] and [19] into u_pred.queue (worst -3.8 ps) and u_itx.g_store[0].u_transpose.wdata[33] into wd_q[33] (-2.9 ps). Each launch register is at RVT already, so the step has no slower twin for it, and the worst path's only other cell is a hold buffer (BUFx2) at RVT. On the worst path the capture clock arrives 78 ps after the launch clock at FF (326.5 against 248.0 ps): the capture branch passes clkbuf_leaf_144_core_clk, whose stage reads 52.4 ps with its input wire, against 12 to 23 ps for the other leaf stages of both branches.

The same path on dr-12's own extraction (the route before make eco, the parasitics on which make eco repaired hold; a probe with both corners loaded, 12 threads) reads +9.2 ps at FF with the launch register still at LVT: there clkbuf_leaf_144_core_clk's stage takes 25.6 ps and the capture clock arrives 50 ps after the launch clock (296.5 against 246.8 ps). The second path's capture branch passes clkbuf_leaf_143_core_clk, 25.6 ps on dr-12 and 51.7 ps after the new route (+11.9 ps there, -6.3 ps after it). Summed along the router's wire paths (a probe that walks each net's wire in the database), the net from delaybuf_374_core_clk to those leaf buffers measures about 44 um on dr-12 and 97 um after the new route, and the net above it (clknet_6_22__leaf_core_clk) 38 and 63 um. make eco takes out the wires of every net but the supplies, the clock tree's among them, and routes the whole block again from a new global route; the clock nets come out of that route with other wires than the ones whose extraction the hold repair read, so a capture clock can arrive tens of picoseconds later than the repair assumed, and only the clock's side of such a path, which the swap step leaves alone except for the listed early branches, could mend it without a new route. Chain 16 met the same effect on a smaller scale (21 endpoints, worst -6.1 ps at FF before its swaps), which slower launch registers covered.

What the next run of the chain needs is a route after make eco that leaves the clock tree's wires as the hold repair saw them, or a hold repair that reads the clock nets as they will be routed; neither has been written or tried, and which of them fits the router (an incremental detailed route met DRT-1231 on eco-1) is open.

Not run
-------

- The threshold swaps' database, the final stage, the Vt ECO, the views, both sign-off configurations with --record and the project's checks on the delivered database: make signoff stopped at the swap step, so electrical has not been read by sign-off on any layout that make eco's margin repair made.
- The cause of the differences from chain 15 before the route (place-12 read +0.43 ps where place-13 reads -5.41 ps, from the same RTL and synthesis script) was not looked into.
