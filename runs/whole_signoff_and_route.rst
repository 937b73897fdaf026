The whole sign-off on dr-5 and the whole route of grt-10
=========================================================

A whole ``signoff run --record`` had not completed on any routed database. It ran on the final database of dr-5 (the router's first pass on grt-9, commit f6c067d) from a checkout of commit feb99af, whose RTL, design.json and flow up to the global route equal f6c067d's apart from the chain order after the tree. Beside it, the detailed router ran to its end on grt-10, the global route that meets setup and hold (commit ab2781c), and the repair after routing ran for the first time, on a copy of dr-5's route.

so-dr5-all: every group on the first-pass route
-----------------------------------------------

The run took about three and a half hours on 7 cores beside the router. Its verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 95 s
   PASS  design       14 of 14 items passed, 106 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 154 s
   PASS  bench        15 of 15 items passed, 236 s
   PASS  coverage     3 of 3 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 676 s
   PASS  mutants      2 of 2 items passed, 3576 s
   PASS  gatesim      24 of 24 items passed, 4059 s
   PASS  grid         7 of 7 items passed, 4362 s
   OPEN  rtl          4 of 6 items passed, 4520 s
   OPEN  drc          3 of 22 items passed, 6705 s
   OPEN  electrical   1 of 13 items passed, 7333 s
   PASS  parasitics   3 of 3 items passed, 7346 s
   OPEN  slack        33 of 36 items passed, 7357 s
   PASS  corners      11 of 11 items passed, 7357 s
   PASS  crossings    2 of 2 items passed, 7666 s
   PASS  placement    4 of 4 items passed, 7679 s
   PASS  power        3 of 3 items passed, 10106 s
   PASS  sdc          20 of 20 items passed, 11243 s
   PASS  exceptions   3 of 3 items passed, 11243 s
   FAIL  clocks       7 of 10 items passed, 11244 s
   PASS  constrained  19 of 19 items passed, 11244 s
   OPEN  lvs          6 of 7 items passed, 11911 s
   PASS  macros       15 of 15 items passed, 11922 s
   FAIL  ir           0 of 2 items passed, 12734 s
   OPEN  routing      4 of 43 items passed, 15465 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL recon_tile (not signed off): 19 passed; failed: ir, clocks; open: rtl, routing, drc, lvs, slack, electrical, goals

Timing, electrical and rtl read as in the earlier runs on the same database (run record Routability-driven placement and the rebuilt chain). The new findings are these.

* clocks fails on three items that no earlier run had reached. Seven of 1,048 port registers lie more than 50 ps from the registers' mean clock arrival at SS (worst 57.3 ps, u_itx.u_engine.pending[62] at 405.6 ps against a mean of 462.9), and 154 of 31,842 clock pins at TT have a slew over 60 ps (worst 138 ps at u_pred.desc_q[38]). These are leaf nets whose first-pass wires detour around violations.
* drc: 19 of 22 rule items fail on 126 of the die's 630 windows, far fewer markers than on dr-4: M4.AUX.3 272 (dr-4 526), M4.S.2 192 (730), M4.S.1 172 (452), V4.S.1-2-3 129 (192), M6.AUX.3 31, M5.S.2 18 (186), M5.AUX.3 12, and single figures on M2, M3, M6 and M7. 74,290 markers lie in 17 rules that stock blocks break too and are not judged.
* lvs: 3,073 shorts (dr-4 4,620), VDD to VSS among them, the first pass's shorts.
* routing: 39 of 43 items fail with 40,625 markers, led by M2 end-of-line keep-out (21,810), M2 end-of-line spacing (3,386) and M2 shorts (3,291); opens, the layer limits and the die edge pass.
* ir and clocks were not on the pending list, so the run ends in FAIL rather than OPEN. Both now have pending rows.
* ir: the static drop on VDD at TT is 34.6 mV, 4.94% of 0.7 V, against the specification's 2%, at 89.4 mW in all. The worst point is the transpose SRAM u_itx.g_store[3] at (118, 152) um.

.. code-block:: text

   Net              : VDD
   Total power      : 8.94e-02 W
   Worstcase IR drop: 3.46e-02 V
   Percentage drop  : 4.94 %

The drop map in 20 um squares shows 0.4 to 1.4% in the south half and 3 to 5% in the north, where the SRAMs stand, with its worst along x = 100 to 140 um. The feed points explain it. The bump array puts VDD bumps at x = 25, 75, 125, 175, 225, 275 and 325 um, and a bump feeds the M9 straps of its rail that lie under its 16 um pad. With VDD and VSS straps in pairs every 21.6 um, a strap falls under a pad only where it lies within 8 um of the bump's centre, and the columns at 125 and 275 um find none (the nearest straps are 10.3 and 11.3 um away), as do VSS's at 100 and 250 um. signoff/power_sources.toml therefore holds points in five of VDD's seven columns and four of VSS's, and the transpose stacks sit in the 108 um gap between two fed columns. The grid's M9 pitch is halved to 10.8 um, so that every pad covers a strap of its rail (commit on the next chain); the drop on that grid has not been measured.

eco-t1: the repair after routing on dr-5's route
-----------------------------------------------

make eco had never run. Its extraction and its repair, up to and including the incremental global route, ran on a copy of dr-5's route at THREADS=4 (extraction 4 minutes, repair 35 minutes). The detailed route that ends the stage was left out, since on a first-pass route it would have meant routing the whole die again. On the route's own parasitics at SS and FF:

========================== ============== ==============
                           before repair  after repair
========================== ============== ==============
setup, worst               -88.1 ps       +0.004 ps
setup, total               -6.15 ns       0
hold, worst                -28.8 ps       +3.0 ps
slew repair                350 nets       450 buffers, 72 cells resized
setup repair               208 endpoints  235 cells resized (168 to a faster Vt), 1 buffer, 5 pin swaps
hold repair                304 endpoints  313 buffers
nets to route again                       2,599
========================== ============== ==============

The setup misses of the transform's small operands and the predictor's lane tap selects are therefore within reach of sizing after routing, with no RTL change, on this route. repair_timing warned RSZ-0075 (makeBufferedNet failed) on the engine's read_select and issue_entry drivers, whose nets it could not rebuffer and which it sized instead. Two faults of the flow were seen. The SPEF reader dropped coupling entries that name a node of 1,107 nets (STA-1652, over 1,000 lines), because merge_clock_gates gives each AND gate and its output net one name (605) and clone_clock_gates each clone and its clock net (502), so that the reader takes the net's node for a pin of the instance. The final stage renames those nets, so sign-off's extraction is not affected; the next chain creates the nets under names of their own. The stage also wrote no report after its repair, which it now does (commit f1f378c).

dr-7: the whole route of grt-10
-------------------------------

The route stage of commit f1f378c's flow (its route inputs equal ab2781c's) on grt-10's database, 8 threads, without ROUTE_END_ITER, under jemalloc. Pin access and the first pass took 1 h 19 min and left 58,205 violations, a little more than dr-5's 57,949 on grt-9; the machine ran the whole sign-off and two other jobs beside it, and during the first pass the router's batches pushed the machine to 47 GB of memory and 30 GB of swap. The second pass took 1 h 22 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8924.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    195      0    136      0     31      0     30      0
   EOL                  0    710      0     86      0    100      0     12      0      4      0      0
   Metal Spacing       80    144      0   1070      0     78      0      5      0      4      0      0
   Short                0    312      2    157      1     89      0      8      0      5      0      1
   eolKeepOut           0   3567      0    326      0    443      0     54      0     15      0      0
   [INFO DRT-0267] cpu time = 08:36:30, elapsed time = 01:22:31, memory = 3446.23 (MB), peak = 42219.78 (MB)

The third pass then took 19 minutes and left 180, and the fourth 1 min 26 s and left 3. The router spent its remaining passes, up to the 64th, on two, each a few seconds to four minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0200] Skipping iteration 64
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 25:41:19, elapsed time = 04:10:19, memory = 4707.36 (MB), peak = 42219.78 (MB)
   [INFO ANT-0002] Found 0 net violations.

   violation type: Metal Spacing
       srcs: inst:u_itx.g_store\[2\].u_transpose.u_macro net:u_itx.g_store\[3\].u_transpose.rd_out\[0\]
       bbox = (110.0520, 131.2320) - (110.0760, 131.2800) on Layer M4

========================== =============== ===============
Pass                       violations      time
========================== =============== ===============
0 (after 19 min of pin     58,205          1 h 19 min
access)
1                          8,924           1 h 23 min
2                          7,253           49 min
3                          180             19 min
4                          3               1 min 26 s
5 to 63                    2               about 20 min
========================== =============== ===============

The stage took 4 h 34 min in all and 2.138 million vias, with 1.718 m of wire (M2 251 mm, M3 455 mm, M4 349 mm, M5 338 mm, M6 235 mm, M7 91 mm). The two that are left are one each in the two transpose stacks: the M4 wire to the lowest pin (rd_out[0]) of the upper SRAM runs within the spacing of the lower SRAM's obstruction, since the floorplan stacks the two with no gap. A gap between the stacked SRAMs is the fix for the next chain; the floorplan check, which finds a stack by abutment, must then accept it.

The next chain
--------------

Three changes come out of these runs, and none has a routed database yet.

* The rtl check failed because synthesis merged registers that the RTL makes equal by construction and dropped registers that only ever load a constant, and one netlist register cannot stand for two RTL registers in the check's pairing. The transpose stores' input registers, the engine's write_kind and write_enable lane copies (which left its 1,280 value bits unpaired), the corner store's b_entry[5] (640 b_sample bits) and the filter-intra mode tables were the largest groups. Synthesis now runs its opt passes and wreduce with -keepdc and maps memories before the first opt (commit accfb8d, run synth-6): 162,986 cells against 153,080, and the check passes on that floorplan netlist in 803 s with every register paired. The RTL then stopped registering bits that are constant or equal to another by construction, apart from the copies beside the transpose SRAMs and the engine's read selects, which cut fan-out (commits bc957e5 to a4a6a49). The bench, coverage (99.4% and 98.6%) and mutants (29 of 30, 16 of 20, the same five survivors) pass on that RTL, and synthesis gives 158,620 cells (synth-7, size check 145,372 against 150,000). On the floorplan netlist of commit 3b37c13 rtl, equiv and size pass (rtl 6 of 6 items in 609 s). The RTL is frozen from that commit, with a core of 347.76 x 173.88 um.
* M9 runs at 10.8 um, half the M8 pitch, so that every 16 um bump pad covers a strap of its rail (commit 03b7be6). The feed points grow to 187 on VDD and 170 on VSS for the new outline.
* The merged enables' AND gates and the clock-gate clones get nets with names of their own (suffixes _out and _gclk), so that no net shares an instance's name.

Synthesis counts move by several hundred cells between runs of unchanged units, since ABC maps them differently, so the cell counts per commit above are only good to about 1%. gatesim and the whole sign-off have not run on the frozen RTL.

dr-7 after the route
--------------------

The final stage took the route as the router left it (FINAL_FROM=5_route.odb, in a folder of its own) and streamed the GDS whose picture is in the README. Its own report on its extraction reads setup -93.3 ps at SS (45 endpoints in the transform, 153 in the predictor's lane tap selects, 6 in the edge builder), hold +4.6 ps at SS and 1,917 pins over the slew limit, close to dr-5's first-pass figures. scripts/check_layout.tcl passes on it (53.9% at the outline, 64.1% as placed, SLVT 8.7%, RVT 66.5%), and scripts/clock_report.tcl gives register skew of 127 ps at SS and 87 ps at FF, with the SRAM clocks 76 ps ahead of the registers' mean at SS and 55 at FF.

make eco then ran on the route in the main build folder. Its repair, on the route's parasitics at SS and FF:

.. code-block:: text

   before: setup worst slack -93.4 ps, total -6117.7 ps; hold worst slack -12.2 ps; max slew violations 1916
   after:  setup worst slack 0.2 ps, total 0.0 ps; hold worst slack 3.0 ps; max slew violations 136
   [INFO RSZ-0038] Inserted 442 buffers in 343 nets.
   [INFO RSZ-0051] Resized 205 instances: 56 up, 0 up match, 0 down, 149 VT
   [INFO RSZ-0032] Inserted 280 hold buffers.
   [INFO FLW-0090] 2465 nets with new or moved pins are routed again

Sign-off on dr-7's final database (so-dr7) ran group by group from a checkout of commit adb3aa3 (the RTL and flow of the route) with the pending list of the time: the decks group in 33 minutes, with DRC passing on the deck's 126 drawn windows (75,980 markers in 16 rules that stock blocks break too are not judged) and LVS passing, so both pending rows were removed as sign-off asked. The layout group's placement, grid, macros and power checks pass. Its routing and drop checks and the timing group had not reported when this record was written, and make eco's detailed route had not ended.

