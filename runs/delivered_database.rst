The floorplan's M8 mesh and the delivered database
==================================================

This record covers chain 15, the flow of commit 6ec8297 run from an empty build folder, in which the floorplan's grid carries the M8 straps that make eco used to add on the route. It also covers the flow's new hand-off from the Vt ECO's database, scan_en timed in mode shift, and tx4_latency counted from each 4x4 block's own last coefficient beat.

M8 at 10.8 um in the floorplan's grid
-------------------------------------

Run final-g2 showed that the half-pitch M8 straps close ir (so-g2: 1.48% on VDD, 1.57% on VSS), and that their coupling to the M7 wires below raised one slew pin 0.5 ps over the limit after make eco's repair, which had not seen them. The grid now places M8 at the M9 pitch of 10.8 um from the floorplan on, so the extraction that make eco repairs on holds the straps' coupling, and eco_grid.tcl is out of the flow (it runs in make eco at commit 0ab28da).

The first try (commit 6b5c909, M8 at 10.8 um with the old offset) gave each rail 16 straps, VSS from 3.08 to 165.08 um and VDD from 6.68 to 168.68 um. That leaves out eco_grid's strap by the north edge, and the last VSS strap 10 um below the core's top, where the probe on final-s2 (grid-p) read 1.98% on VSS against 1.57% with that strap. pdngen placed no second M8 pattern in the same grid, neither one strap (-number_of_straps 1) nor a pattern of one strap at a long pitch, with or without -nets, and it reported nothing. Commit 6ec8297 starts the pattern with VDD at an offset of 5.6 um instead:

======== ======================= ======================= ===========================
Rail     M8 straps (centre, um)  Last strap below edge   make eco's straps (final-g2)
======== ======================= ======================= ===========================
VDD      16, 6.68 to 168.68      6.3 um                  16, 6.68 to 168.68
VSS      16, 10.28 to 172.28     2.7 um                  17, 3.08 to 165.08 and 172.28
======== ======================= ======================= ===========================

The north end is final-g2's; at the south end VSS loses its strap at 3.08 um, where the rows draw least. The first try's chain had reached global routing when it was stopped, and chain 15 was started again from the floorplan. Placement, the tree and its repair gave the same figures both times, since M8 blocks nothing below it.

Chain 15
--------

``make route THREADS=12`` and then ``make final THREADS=12`` on commit 6ec8297 from an empty build folder, with nothing beside the route but the sign-off groups below.

========== ========== ========== ========= ========== ==========================================================
Stage      Time (min) WNS (ps)   TNS (ns)  Hold (ps)  Notes
========== ========== ========== ========= ========== ==========================================================
synth-11   4                                          same sources as synth-10
floorplan  0.5                                        54% utilization, core 347.76 x 173.88 um
gpl-5      6                                          32,525 scan flops in 16 chains
place-12   5          +0.43      0         not run    after repair_timing
cts-14     6 + 8      +0.08      0         +5.0       4,432 hold buffers
grt-14     12         -0.02      0         -1.47      0 overflow (M2 60%, M3 64% used), 2.030 m of wire, no antenna
                                                      violation
dr-11      105        not run                         0 violations after 6 passes (56,491, 8,643, 6,611, 137, 6,
                                                      0); 1.668 m of wire, 2,192,563 vias, peak 47.8 GB
eco-3      over 120   -87.6 to   -3.129 to -10.3 to   repair's own figures on dr-11's extraction at SS and FF;
                      0.0        0         +3.1       slew pins 2,262 to 13 on its estimate; 2,423 nets routed
                                                      again; route unfinished at the record
========== ========== ========== ========= ========== ==========================================================

The whole route of grt-14 (dr-11) ended with no violation after six passes, in 95 minutes of the router on 12 threads and a peak of 47.8 GB with up to 18 GB in swap, as dr-10 did.

make eco on dr-11's extraction (eco-3) found 113 setup endpoints down to -87.6 ps and 2,262 slew pins, all led by the predictor's lane tap selects as on dr-10. repair_design inserted 438 buffers in 305 nets and resized 87 cells, the setup repair resized 105 cells (89 to a faster threshold) and the hold repair added 113 buffers, leaving setup at 0.0 ps and hold at +3.1 ps on its estimate, with 13 slew pins over the limit (worst u_edge.edge_left[228]$_DFF_P_/SI at 348.8 ps). Its detailed route of the 2,423 nets that the repair touched met DRT-1231 in its first pass (u_parser.u_coef_queue.storage[1][102]$_DFF_P_/D had lost its access point), and the stage's retry, which had never run before, took that pin's net out and routed again from the start, as designed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_parser.u_coef_queue.storage\[1\]\[102\]$_DFF_P_/D does not have access point
   [WARNING FLW-0094] pin u_parser.u_coef_queue.storage\[1\]\[102\]$_DFF_P_/D lost its access point: net u_parser.head\[102\] is routed again (attempt 2)

The second attempt's passes left 18,835 and 5,549 violations, against eco-2's 16,330 and 791, and took about 30 minutes each with the process at 67 GB of virtual memory and up to 27 GB in swap. The third pass stood at 13,410 violations at 70% of the die, two and a half hours into the stage, when this record was written, so the route was not converging as eco-2's did; the stage's route has not finished, so chain 15 has no repaired database yet.

scan_en in mode shift
---------------------

Mode shift held scan_en at 1, so sign-off timed no path from it. constraints/shift.sdc now gives it the scan ports' budget instead (input delay 0 to 1,000 ps after the registers' mean clock arrival), and the interface states the rule at the pin. ``signoff run --early`` on gpl-5 passes sdc, constrained and exceptions with it. A probe of OpenSTA on the clock-tree database of commit 6b5c909's flow (estimated parasitics, SS, shift.sdc) reads:

.. code-block:: text

   4157.3   data arrival time   u_itx.u_engine.prefetch_tail[0]$_SDFFE_PP0P_/SE
   5173.4   data required time
   1016.1   slack (MET)
   hold: u_pred.u_filter_intra.buffer[11][28]$_DFF_P_/SE   59.29 (MET)

The tree that repair_design built for scan_en's 32,525 SE pins and 643 clock-gate test enables is a string of about 80 buffers, 3.2 ns from the port to its last pin. It meets the budget, and the budget is the one the interface gives, so the tree stays as built. Sign-off has not yet timed it on a routed database.

tx4_latency
-----------

The bench's figure counted from the later of a 4x4 block's last coefficient beat and the previous block's last output beat, so it left out the time that a block waits behind earlier blocks. From commit 841fa8a it counts from the block's own last coefficient beat to its last output beat, over the 4x4 blocks with residual whose prediction is ready (not CfL, not mode 14, and no sample of their edges carried by an output beat that is still to be taken). ``signoff run --only lock,design,bench,coverage,mutants -j 3`` on that bench passes all five groups, with the other figures unchanged:

================================= ============== ==============
Figure (bench run test=workload)  Before         After
================================= ============== ==============
tx4_latency                       45             2,360
4x4 blocks with residual counted  388            30 of 388
sb_cycles                         20,166         20,166
================================= ============== ==============

The 30 blocks take 115 to 2,360 cycles (median 621). The worst, a Cb 4x4 at (192, 0), had its last coefficient beat taken in cycle 106,414 and its last output beat in cycle 108,774. The transform took its header in cycle 108,756, after two 16x16 luma blocks, four 8x8 chroma blocks and an 8x8 luma block ahead of it. Of the other 358 blocks, 32 are CfL and 326 read a sample that an earlier block still owed. The bench's definition was checked against a separate script on every block of every case; both are readings of the same definition, so that check is not independent. The idle figure in the specification (28 to 35 cycles) comes from a probe tile that is not among the bench's cases and was not run again here.

Not run
-------

- make eco's threshold swaps, the final stage, the Vt ECO, the views, the scan shift of the delivered netlist and both sign-off configurations have not run on chain 15. Its build folder holds every database up to the route and its extraction (5_route.odb, 5_route.spef); make eco, rerun there, starts from them.
- The drop analysis has not run on the new grid, so the ir figures stand on final-g2, whose straps differ from chain 15's by VSS's strap at 3.08 um.
- views.tcl with VIEW_FROM and extract.tcl with EXTRACT_DB have not run yet; the default of extract.tcl ran as make eco's extraction (103 s).
- The slew pin of final-g2 was on a net of chain 14; whether chain 15's repair, which sees the straps, leaves any pin over the limit is known only after its swaps and final stage.
