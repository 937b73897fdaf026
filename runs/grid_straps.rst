The grid's half-pitch M8 straps
===============================

This record covers the two changes that make eco took after so-s2, whose whole sign-off left ir and clocks open: M8 straps added at half the floorplan's pitch on the repaired route (flow/recon_tile/eco_grid.tcl), and the clock buffers of early branches taken to RVT in the threshold-swap stage (flow/recon_tile/eco_swap.tcl). Both run on chain 14's databases up to eco-2 (hard links in a build folder of their own), so no placement or route was run again. It also covers a slew repair that was tried and left out, and the sign-off and Vt ECO runs on the result.

grid-p: where the drop comes from
---------------------------------

so-s2 read 2.733% on VDD and 2.901% on VSS against 2%. Binned by 25 x 22 um, the drop of the final-s2 analysis (sign-off's own voltage files) runs 2 to 7 mV over the south half and 10 to 20 mV over the north half, where the seven SRAMs stand, with the worst nodes in the rows by the north edge. The floorplan's grid has M8 straps of each rail every 21.6 um, the last VDD strap at y = 157.1 um and the last VSS strap at 153.5 um, 19 and 22 um below the die's top edge (176.04 um); the north rows there draw through the M7 straps (0.544 um wide, 0.74 ohm/um at the analysis's 0.401 ohm a square) alone.

A probe of OpenROAD's analyze_power_grid on final-s2, set up as sign-off sets its analysis (the same layer resistances, instance powers and feed points), repeated sign-off's figure (VDD 2.73%) and then read, with one change each:

===================================================== ========= =========
Change (probe only)                                   VDD       VSS
===================================================== ========= =========
none                                                  2.73%     not run
M5 and M6 without resistance                          1.54%     not run
M7 without resistance                                 1.56%     not run
M8 and M9 without resistance                          1.31%     not run
M8 straps at half the pitch (10.8 um), both rails     1.48%     1.98%
the same, and a VSS strap at the north edge           1.48%     1.57%
===================================================== ========= =========

No single layer holds the drop; the straps between the existing ones shorten every M7 run to the mesh and double the vias from M8 to M7 and M9. M8 carries no signal (signals route on M1 to M7), so straps on it cross no wire, and the via onto each M7 or M9 strap of the same rail lands on a strap that is already there.

final-g1 and final-g2: the straps on the repaired route
-------------------------------------------------------

flow/recon_tile/eco_grid.tcl adds, for each rail, an M8 strap midway between each two of its straps and above its highest one, as long as it stays below the ends of its M7 and M9 straps, and then one VSS strap by the north edge at the mesh's 2 um spacing above the highest VDD strap: 17 straps (VDD at 17.48 to 168.68 um, VSS at 13.88 to 165.08 um and 172.28 um) with 834 vias, each a copy of the via that the grid already uses at a crossing of the same layers. check_power_grid passes on both rails after it (200 s for the stage).

With the straps added after the threshold swaps (final-g1, working copy of commit 0ab28da's flow with the stages the other way round), the final stage read setup +2.66 ps at SS, where final-s2 read +3.01, and one pin 0.49 ps over the slew limit: the straps couple to the M7 wires below them. From commit 0ab28da the straps come first, and the swap stage extracts the route with them: its setup before the swaps was -21.9 ps (TNS -0.125 ns) where swap-2 saw -21.4 ps, and after them +3.2 ps at SS, hold +10.0 ps at SS and +2.7 ps at FF (81 swaps: 33 clock buffers, below, and 48 cells for setup and slew). The final stage on it (final-g2) reads setup +3.21 ps at SS and hold +17.11 ps at SS on its own extraction, and still one slew line: u_pred.g102625/A at 320.49 ps against 320, the farthest of ten loads of a BUFx2 that is at SLVT already, driven by another BUFx2 at SLVT (fanout 9, 270 ps at its output). All ten loads are at RVT, whose pin capacitance is the lowest of the three flavours, so no threshold swap on the net mends it.

skew-1: the clock buffers of early branches
-------------------------------------------

so-s2's four port registers over the limit sit in the edge builder's left store, clocked by two LVT leaf buffers (BUFx16f, 12 and 15 sinks) under one LVT buffer below the clock gate u_edge_cg.u_icg_clone_46 (RVT): 27 registers between 394.6 and 396.2 ps at SS, against a register mean of 455.3 ps. A probe on final-s2 with the three buffers at RVT read those registers 12.9 ps later at SS (407.5 to 409.2 ps) and 4.2 ps later at FF; the worst hold into them, on the probe's own constraints (the SDC without the flow's settings for scan_en), went from +20.5 to +15.6 ps at FF.

The swap stage's new first session (skew) lists every clock buffer, inverter or delay cell at LVT or SLVT under which every register arrives more than 40 ps before the mean of all registers at SS and no SRAM lies: on the straps' extraction, 33 buffers (the three under the left store's gate, three under each of two more of the edge builder's gates, the branches of seven of the transform's gates, three under a gate of reconstruction, and a leaf buffer of the root with the delay buffer above it), every register below them before 415.8 ps against a mean of 455.8 ps. The swap session takes them to RVT before its setup repair and stops if hold then fails at either corner; it did not (hold +10.0 ps at SS, +2.7 ps at FF). On a copy of the list whose first entry named BUFx12f for the BUFx16f that stands there, the swap session stopped with FLW-105 (listed clock buffer does not match the repaired route) in 4 minutes; the hold guard (FLW-106) has not been seen to fire, since no bad input for it was built.

The project's clock report on final-g2 (make clock_report): register skew 95 ps at SS (earliest u_itx.u_engine.fetched[7] at 413 ps, latest u_itx.u_engine.values[652] at 508 ps, mean 456 ps) and 66 ps at FF (244 to 310 ps), against 113 and 73 ps on final-s2 and a limit of 60; SRAM clock pins 65 ps (SS) and 48 ps (FF) ahead of the registers' mean, as before. The late end, the transform engine's values registers, is untouched: the rule only slows branches, and a later tree for the early ones is what the remaining skew needs.

slew-1: a slew repair on the straps' extraction (left out)
----------------------------------------------------------

A stage between the straps and the swaps ran repair_design on the straps' extraction at SS and FF: it found 17 nets over the slew limit (82 pins counted at both corners, most of which the swap stage's SLVT drivers otherwise mend), inserted 20 buffers and resized one cell, left 6 pins on its estimate, and gave 55 nets with new or moved pins to route again. The detailed route of those nets stalled twice: with 12 threads its first pass reached 20% of the die in 3 minutes at 45 GB and then worked from swap (62 GB of virtual memory, the process at about half a core, the kernel's swap daemon at the rest) and was stopped after 13 minutes; with 5 threads it reached 20% in 5.5 minutes at 46 GB and stalled the same way (stopped after 9 minutes). make eco's own route of 2,528 nets (eco-2) had peaked at 47.4 GB and finished in 1 h 8 min. The stage is not in the flow; the slew pin is on signoff/pending. A repair before the straps' extraction cannot see the pin, so the straps belong in the floorplan's grid, ahead of make eco, at the chain's next run.

so-g2: whole sign-off on final-g2
---------------------------------

``signoff run signoff/recon_tile.toml -j 11 --record`` (signoff 1.6d) from a checkout of commit ec92b8e (flow of 0ab28da; pending rows without ir and clocks, and with the slew pin), on final-g2's database and GDS, in 93 minutes, with make vt_eco, the Vt ECO's sign-off and the project's clock report and layout check beside it. It ended SIGNOFF OPEN: 26 groups pass, and electrical and goals are open on their rows. runs/signoff.csv holds its figures.

============== ========= ================================================================================================
Group          Result    Figures
============== ========= ================================================================================================
ir             pass 2/2  VDD 1.481% (10.4 mV at the transpose SRAM u_itx.g_store[3], 119.1, 154.0 um), VSS 1.571% (11.0
                         mV at delaybuf_264_core_clk, 31.3, 132.3 um), against 2%; so-s2 read 2.733% and 2.901%
clocks         pass      port skew at SS 40.7 ps against 50 (earliest port register u_itx.u_engine.fetch_address[2] at
               10/10     415.1 ps, mean 455.8 ps; 0 of 1,054 over), 33.4 ps at TT, 29.9 ps at FF; clock slew at TT 49.2
                         ps against 60; so-s2 read 59.6 ps at SS with 4 over
slack          pass      setup +3.2 ps at SS (a predictor lane's position[9] to above_tap[20]), +62.6 ps at TT, +92.7 ps
               36/36     at FF; hold +9.3 ps at SS, +6.8 ps at TT, +2.7 ps at FF (u_edge.u_left.build[152] to
                         build[1146]), both modes
electrical     open      one pin over the 320 ps slew limit at SS in each mode, u_pred.g102625/A at 320.5 ps (its row in
               11/13     signoff/pending); TT, FF and capacitance pass
goals          open 0/3  superblock cycles 20,166 against 1,700; 4x4 latency 45 against 20; filter-intra 22.25 against 2
drc, lvs,      pass      drc 3 of 3 (the deck's 126 of 630 windows), lvs 7 of 7, gatesim 24 of 24, rtl 7 of 7 (129 of
gatesim, rtl,            98,932 compare points on 20,000 random cycles), routing 6 of 6 (1.709 m of wire, 2,243,647 vias,
routing, grid            no router violation, nothing on M8 or M9 but the grid), grid 7 of 7
power          pass 3/3  97.8 mW on the workload (leakage 1.25 mW at TT)
lock, size,    pass      as in so-s2: design 14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2 (the same five
structure,               survivors), equiv 6 of 6, crossings 2 of 2, sdc 20 of 20, constrained 19 of 19, exceptions 3 of
design, bench,           3, corners 11 of 11, parasitics 3 of 3, placement 4 of 4, macros 15 of 15
coverage,
mutants,
equiv,
crossings,
sdc,
constrained,
exceptions,
corners,
parasitics,
placement,
macros
============== ========= ================================================================================================

The two groups that the straps and the clock buffers were for, ir and clocks, pass for the first time; electrical, which passed on final-s2, is open on one pin by 0.5 ps.

vt-3 and so-vt3: the Vt ECO on final-g2
---------------------------------------

``make vt_eco THREADS=3`` on final-g2 (1,058 s, beside so-g2): SLVT 14,738 to 3,640 (8.2% to 2.0%), LVT 47,243 to 14,333, RVT 117,599 to 161,607 (65.5% to 90.0%) of 179,580 cells; standard-cell leakage at TT 309.6 to 135.6 uW (-56.2%); on the stage's own timing setup +3.2 ps at SS before and after, hold at FF +2.7 to +3.1 ps, one slew or capacitance pin before and after (the pin above). The 33 clock buffers that the swap stage took to RVT stay there: the ECO leaves clock-tree cells alone.

``signoff run signoff/recon_tile_vt.toml -j 4`` (signoff 1.6d, without --record) from a checkout of commit f283a77 (pending rows keyed recon_tile*, so that they stand for this configuration too), on vt-3's database and GDS, in 130 minutes beside so-g2 and CI. It ended SIGNOFF FAIL on one item: record, since runs/signoff.csv holds no row for recon_tile_vt (the configuration has never run with --record). Otherwise 27 groups pass and electrical and goals are open on their rows, as on the base:

- frozen 24 of 24: no cell added, removed or moved, no net rerouted, no change on any layer or in the clock tree; 44,268 cells resized (threshold twins).
- slack 36 of 36: setup +3.2 ps at SS, +62.6 ps at TT, +92.7 ps at FF; hold +17.4 ps at SS, +9.1 ps at TT, +3.1 ps at FF (so-g2: +9.3, +6.8 and +2.7 ps).
- clocks 10 of 10: port skew 40.8 ps at SS, 33.4 ps at TT, 30.0 ps at FF; TT clock slew 49.1 ps.
- ir 2 of 2: VDD 1.479%, VSS 1.563%. power 3 of 3: 97.2 mW on the workload, leakage 1.05 mW at TT (so-g2: 97.8 and 1.25 mW).
- electrical 11 of 13: the same pin as the base, u_pred.g102625/A at 320.5 ps at SS in each mode.
- drc 3 of 3 (84,615 markers in the 16 rules not judged, as the base), lvs 7 of 7, gatesim 24 of 24, rtl 7 of 7, equiv 6 of 6, routing 6 of 6, grid 7 of 7, and every other group as in so-g2.

The Vt ECO's whole run with --record is the next step for its record item.
