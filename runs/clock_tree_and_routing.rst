Clock tree and routing
======================

cts-1 and grt-1: the first tree and global route
------------------------------------------------

Run cts-1 built the first clock tree on the placement of commit 9e6819e (place-1, repair_design only), with the RTL of before the timing rework. The tree uses BUFx4 to BUFx16f in LVT, M5 wire for its estimates, sink clusters of up to 24 within 40 um, and the SRAM clock pins held off the net while it is built and joined afterwards to a tree net. Yosys's 601 inferred clock gates and the five unit gates each got a tree of their own, and the builder then balanced them:

.. code-block:: text

   [INFO CTS-0036]  inserted 193 delay buffers
   [INFO FLW-0061] u_itx.g_store\[1\].u_transpose.u_macro/clk on clknet_leaf_1_itx_clk (driver at 582 ps, registers' mean 640 ps)
   [INFO RSZ-0046] Found 17346 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12943 hold buffers.

The project's clock report (scripts/clock_report.tcl) read the tree as follows:

====== ================= ======== ====== ====================
Corner Register latency  Mean     Skew   SRAM pins vs mean
====== ================= ======== ====== ====================
SS     609 to 788 ps     676 ps   179 ps -27 ps
FF     380 to 522 ps     426 ps   142 ps -12 ps
====== ================= ======== ====== ====================

Three findings came of it. Every small gated net gets at least two buffer levels, so the mean latency is about 640 ps, and a clock-gate enable loses the gate's insertion ahead of its registers (the worst path, into an edge-builder gate, saw 725 ps at its launch register and 493 ps at the gate). Of the 12,943 hold buffers, 9,260 drive scan inputs: the chains were stitched by location at global placement, so neighbouring flops on a chain often hang on different leaves of the tree. And joining an SRAM's clock pin straight to a tree net near the wanted latency left it only 12 to 27 ps ahead of the registers, against the 60 ps planned, because the wire to the macro and its pin load add their own delay. WNS was -803 ps (TNS -760 ns), most of it on the paths that the RTL rework since then addresses.

Global route of that database (M2 to M7, 0.25 adjustment on every layer) did not converge. Its extra iterations took about 40 s each and restarted each time the router gave up a clock net's non-default rule; it was stopped after 19. A shorter run of two iterations gave the picture:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1311289        676097           51.56%             4 /  0 / 579
   M4             1441911        537564           37.28%             7 /  0 / 5206
   M6             1048044        252718           24.11%             4 /  0 / 2325
   Total          8278818       2962655           35.79%            15 /  2 / 8112

Every overflowed edge lay between x = 80 and 120 um and y = 80 and 180 um, on the transform's nets: the 28 um channel between the transpose stacks and the east stack itself. The engine had spilled east of that stack, and its nets crossed the macro, where only M6 runs horizontally.

Fixes, in the flow since commit 93a47fa: the transpose channel is 60 um wide, which holds the engine with the band below the stacks, and the strip between the east stack and the luma SRAM is soft-blocked; the chains are stitched again after the tree, each keeping its flops but taking them leaf by leaf (flow/scan_restitch.tcl); each SRAM clock pin gets a BUFx8 of its own, whose input is moved up to three times by the measured error, against a target of 60 ps ahead of the mean of the registers at that SRAM's pins.

cts-2: the tree on the reworked RTL
-----------------------------------

Run cts-2 (commit 8f3c778, on the placement of place-3) used those fixes. The SRAM clock pins landed where they were aimed, and re-stitching by leaf more than halved the hold work:

.. code-block:: text

   [INFO FLW-0037] 31761 scan flops stitched again by clock leaf, 470 buffers left unloaded removed
   [INFO FLW-0062] u_pred.u_cfl.u_cfl_store.u_macro/clk at 532 ps
   [INFO RSZ-0046] Found 8406 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5466 hold buffers.

====== ================= ======== ====== ===================== =======================
Corner Register latency  Mean     Skew   SRAM pins             SRAM mean vs registers
====== ================= ======== ====== ===================== =======================
SS     545 to 769 ps     620 ps   224 ps 531 to 584 ps         -60 ps
FF     338 to 541 ps     398 ps   202 ps 343 to 377 ps         -37 ps
====== ================= ======== ====== ===================== =======================

The project's scan shift simulation (scripts/scan_shift.sh) on the netlist of cts-2 passed on all 16 chains of 1,994 or 1,995 flops, each now carrying between about 100 and 280 buffers, most of them for hold.

Setup after the tree and its repair was -260 ps (TNS -0.98 ns) on 15 endpoints, against -11 ps at placement, and hold -7 ps:

.. code-block:: text

   from   to      slack_ps   failing  startpoint                                    endpoint
   top    top       -260.3         5  core_rst_n                                    u_itx_cg.u_icg/ENA
   itx    top       -120.4         2  u_itx.output_count[1]$_SDFF_PN0_/QN           u_recon_cg.u_icg/ENA
   top    itx        -10.8         1  core_rst_n                                    u_itx.state[11]$_DFF_P_/D
   top    pred        -7.7         7  core_rst_n                                    u_pred.u_filter_intra.full[2]$_SDFF_PN0_/D

Every failing endpoint is either the enable of one of the five unit clock gates or the reset. A unit gate sits at the root of its unit's tree, at about 125 ps, while the registers that compute its enable, and the port budget of core_rst_n, which counts from the registers' mean, sit some 500 ps further down. The gate's enable therefore has about half a cycle, and the skew report shows the cost directly:

.. code-block:: text

   673.0 source latency u_edge.request_history[0]$_SDFF_PN0_/CLK ^
  -124.9 target latency u_edge_cg.u_icg/CLK ^
   559.9 setup skew

The 500 ps below each unit gate come from up to 22 buffer levels: every gated net below it gets a tree of at least two levels, and the builder balances them all to the deepest. A tree built on the same placement with leaf clusters of up to 40 within 60 um, in place of 24 within 40 um, left the registers' mean where it was (612 ps against 611, with 230 delay buffers for balancing against 193 before), so the depth comes from balancing the gated branches rather than from the leaf clusters. Two changes address it, and neither is in yet. The tree should be shallower, with fewer and larger inferred gates (synthesis infers one for every bank of four or more flops), so that fewer branches need balancing. And each unit gate's enable should come from a register clocked at the gate's own level, or the gate should be cloned next to its leaf clusters so that its clock arrives late enough for an enable from the leaves. The skew of 224 ps at SS is over the 60 ps that the project's clock report allows, for the same reason.

grt-2: global route of cts-2
----------------------------

The wider transpose channel cleared the transform's overflow. The router's extra iterations were again slow (about 40 s each at first, then longer), and each time it gave up a clock net's non-default rule it began them again. A run with the rules taken off the 1,316 clock nets that had them and five extra iterations gave the picture:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1204647        614663           51.02%             3 /  1 / 256
   M3             1745559        958531           54.91%             0 /  2 / 47
   M4             1344269        528372           39.31%             3 /  1 / 611
   M6              985882        243965           24.75%             2 /  0 / 259
   Total          7727777       2792056           36.13%            10 /  6 / 1258

Of the overflow, 70% lies between x = 240 and 280 um and y = 0 and 80 um, in the south band where the edge builder (green in the picture) and the predictor (blue) interleave, and the nets there are mostly the edge arrays on their way to the prediction engines. The rest is in the transform's west corner above y = 140 um. The same five-iteration route of the placement alone (place-3, before the tree and its 5,466 hold buffers) overflowed 262 times, so the tree, its non-default rules and the hold buffers account for most of the rest. Global placement with routability-driven mode on, tried once on the same floorplan, found the congestion estimate under its target and inflated nothing (GPL-0050), so it gave the same placement. The stage's own run with fifty iterations was stopped after about twenty, and detailed routing has not started. For the next run: placement at a lower density or routability-driven over that band, the clock nets' non-default rules applied only to the trunk, and a check of how many engines read each edge array.
