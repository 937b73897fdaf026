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
