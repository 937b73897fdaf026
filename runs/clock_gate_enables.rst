Clock-gate enables from registers
=================================

After the global route of grt-3 the unit clock-gate enables missed setup by up to 570 ps. The path report of grt-3 (5_grt_paths.txt) shows the predictor's enable starting at u_pred.u_directional.out_valid (clock at 492 ps), passing 540 ps of the unit's idle logic and 540 ps of repeaters on its way to 1,100 gate pins, and arriving at u_pred_cg.u_icg_sram_6/ENA, whose clock pin sits at 183 ps with a setup of 106 ps (305 ps slew at ENA). The runs below change the RTL (commit 2e89a91) and the flow around it, and take the new netlist as far as the tree.

RTL: enables from registers, one cycle ahead
--------------------------------------------

Each unit's activity terms (its own busy state and the valids offered to it) now go to a register on the free-running clock (parser_awake, edge_awake, pred_awake, itx_awake, recon_awake), and the register drives the gate, still ORed with the reset. A unit that was asleep opens one cycle after a valid reaches it, and its ready outputs are ANDed with its awake register at the top, so that nothing is taken while its clock is off. The reasoning, in rtl/recon_tile.sv and the specification: when the register is low, the unit was idle with no valid offered in the cycle before, so its state, and with it every valid it offers, is unchanged; a transfer into it is refused by its ready, and a transfer out of it cannot happen since it offers none. The edge builder clears its arrays in the cycle of cfg_applied, which has no ready, so it also wakes while a configuration beat waits at the parser's head (cfg_pending, a new parser output).

Function group on the new sources (signoff 1.6d --only lock,design,bench,coverage,mutants, not recorded): all pass; bench 15 of 15 items, lines 99.4%, branches 98.7%, mutants 29 of 30 and 16 of 20 with the same survivors (24, 92, 93, 99, 100). The parser's unit bench (eight seeds) and the four-state simulation pass. The wake-up cycle shows in one figure:

============================ ========= =========
Figure                       Before    After
============================ ========= =========
bench_sb_cycles              20,166    20,166
bench_tx4_latency            44        45
bench_fi_patch_cycles        22.25     22.25
bench_split_tx_sb_cycles     17,765    17,765
bench_cfl_cycles_per_block   45.57     45.57
============================ ========= =========

Synthesis (synth-4) gives 154,851 cells (153,894 before).

place-5 and place-6: the reset's feed-through
---------------------------------------------

place-5, the flow unchanged: WNS -62.3 ps, TNS -0.08 ns, on core_rst_n to in_ready. The reset reached the in_ready gate (g47 at x 22 um) through a buffer that synthesis had put in the shared reset tree at x 335 um, at the east edge:

.. code-block:: text

     1   12.7   29.4   25.4  179.6 v input1/Y (BUFx4f_ASAP7_75t_SL)
     2   19.3   17.2   43.3  222.9 v wire1852/Y (BUFx16f_ASAP7_75t_SL)
     2   22.1   19.3   61.0  283.9 v wire1851/Y (BUFx16f_ASAP7_75t_SL)
     2   11.9   19.1   69.0  352.9 v g35/Y (BUFx12f_ASAP7_75t_SL)
     ...
     1    4.9   23.7   76.4  604.0 v g47/Y (AND3x4_ASAP7_75t_SL)
                17.2    0.4  632.3 v in_ready (out)

place-6 feeds each gate that takes the reset into a single-cycle path of its own (in_ready, out_valid and the five unit gate enables) from the reset's input buffer at the pin, on a buffer of its own (flow/reset_feeds.tcl, before repair): WNS -7.1 ps, TNS -0.02 ns, on u_edge.left_read_select to u_edge.u_above.filtered_current; 60% of the core after repair.

cts-5 and cts-6: the tree, and the reset at the gates
-----------------------------------------------------

The tree stage (unchanged) placed the awake registers as ordinary leaves, at 471 to 494 ps. Read on the tree of place-5 before repair, the awake path met (edge_awake to u_edge_cg.u_icg_sram_0/ENA, +1.7 ps), and 621 of the 747 failing endpoints were the reset's term of the gate enables (worst -476.5 ps). The reset port's budget starts 150 ps after the registers' mean clock (526.8 ps here), so it reaches the pin at 677 ps, against gate clock pins at 142 (SRAM clones) to 360 ps. On the tree of place-6, with the feeds, the reset paths fell to 194 failing endpoints and -281 ps, and the remaining delay lay in the distribution of each enable: repair_design had built the edge builder's as a chain of eight buffers (load_slew1621 to load_slew1594, 400 ps, 407 ps slew at the last gate), and each merged gate's AND as another chain to that gate's clones.

flow/enable_trees.tcl now rebuilds every gate enable (the unit gates' and the merged gates' ANDs) as a balanced tree of fanout 16 after the tree, before repair. A probe on the tree of place-6 with the trees and repair_design (no timing repair) read:

==================================== ============ ============ ===================
Reset term at the gates, SS, func    Endpoints    WNS (ps)     Probe
==================================== ============ ============ ===================
place-5 tree, before repair          621          -476.5       cts-5 database
place-6 tree, before repair          194          -281.1       cts-6 database
place-6 tree, enable trees, repair   151          -216.8       scratch session
==================================== ============ ============ ===================

The worst of those now passes the reset feed (BUFx2, 93 ps) and the edge builder's NAND2x1 (145 ps at a 285 ps slew) before its two trees, which timing repair sizes. The repair stage of cts-5 (setup repair now ahead of hold repair) found 730 failing endpoints at -461.6 ps (StTNS -3.3 ns, against -107.1 ns on cts-4) and spent some fifteen minutes on u_edge_cg.u_icg_sram_0/ENA without a step; it was stopped once the reset paths above were found. The repair stage of cts-6 was stopped to leave the machine's memory to the detailed router (run record Detailed routing). So there is no repaired tree or global route of this netlist yet.

The netlist of this series also passes the steps that CI runs after synthesis, on its global placement: the floorplan and scan check (21 of 21), the scan shift simulation (16 of 16 chains) and its self-test (fails on the cut chain 5 alone), and signoff --early (placement, sdc, constrained, exceptions).

cts-7: enable trees and setup repair
------------------------------------

The repair stage of commit 6bee460 on the tree of cts-6: every gate enable rebuilt as a tree, then repair_design, setup repair on half of the failing endpoints at most, and hold repair with its 15 ps margin. Setup repair took the enables from -216.8 ps to positive slack in 313 iterations, and hold repair found 6,680 endpoints and inserted 3,774 buffers (4,221 on cts-4); the stage took 11 minutes:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -216.817 |    -3341.7 |   -15716.9 |    287 | u_edge.g52690_clone_35/ENA
     313* |       5 |     107 |       31 |      0 |     5 |    +0.0% |  -20.788 |     -168.8 |     -583.9 |    287 | u_recon.out_ring\[1\]\[3\]$_DFF_P_/D
   [INFO RSZ-0046] Found 6680 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3774 hold buffers.

The stage's report, on estimated parasitics at SS in mode func: worst setup slack +0.2 ps (u_edge.left_read_select to u_edge.u_above.filtered_current), TNS 0, worst hold slack +14.5 ps; 63% of the core as placed. The project's checks on that database: clock report (scripts/clock_report.tcl) register latency 433 to 617 ps at SS, mean 538 ps, skew 184 ps against its own 60 ps (150 ps at FF), SRAM pins 69 ps ahead of their registers' mean; layout check (scripts/check_layout.tcl) 53.8% utilization at the outline, core 345.60 x 172.80 um, pins on their edges, SLVT 8.2% of 170,937 cells.

grt-4: global route of cts-7
----------------------------

The global route stage of commit c946cad on the database of cts-7: all non-default rules off, adjustment 0.25 on M2 to M7, 20 extra congestion iterations, then repair on the global route's parasitics. The route itself took 21 minutes and ended with 50 overflows, where grt-3 on the previous netlist had ended with none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1209974        613151           50.67%             0 /  0 /  0
   M3             1753157        991199           56.54%             0 /  0 /  0
   M4             1351688        525252           38.86%             2 /  0 / 30
   M5             1397546        439610           31.46%             1 /  1 /  6
   M6              993208        273603           27.55%             1 /  1 /  9
   M7             1057115        119248           11.28%             0 /  1 /  5
   Total          7762688       2962063           38.16%             4 /  3 / 50

The congestion report names two places, both on the transform's nets at the south end of the west transpose stack (x 16 to 34 um, y 90 to 103 um). The repair that follows started with repair_design on the global route's parasitics and had not left its first iteration after 30 minutes (172,110 nets to check; the same call on placement parasitics takes about 3 minutes at the tree stage), so the run was stopped there before the series ended, with no database saved. The next run needs the overflow near the west stack cleared and a repair at global route that fits the time, before detailed routing.
