Global route and its repair on the netlist with registered gate enables
=======================================================================

Every run here starts from the database of cts-7 (commit 6bee460): 170,937 cells, seven SRAMs, setup +0.2 ps and hold +14.5 ps on estimated parasitics at SS. Signals route on M2 to M7, the clock from M4.

grt-5: a tenth held back on M5 to M7
------------------------------------

grt-4 (run record Clock-gate enables from registers) had held back a quarter of every layer and ended with 50 overflows beside the west transpose stack, on M4 to M7, while M5 to M7 were 11 to 31% used. M5 to M7 carry no cell pins, so grt-5 gave them more room: 'set_global_routing_layer_adjustment M5-M7 0.10', M2 to M4 unchanged at 0.25 (the stage as committed in 51525d3, but without its tie cells and repair_design, and with hold at SS). It ended without overflow, in 7 minutes 46 seconds against grt-4's 21:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1209974        623763           51.55%             0 /  0 /  0
   M3             1753157        954563           54.45%             0 /  0 /  0
   M4             1351688        483541           35.77%             0 /  0 /  0
   M5             1582618        392662           24.81%             0 /  0 /  0
   M6             1284889        273133           21.26%             0 /  0 /  0
   M7             1385030         93897            6.78%             0 /  0 /  0
   Total          8567356       2821559           32.93%             0 /  0 /  0

On the route's parasitics, before any repair: setup -307.2 ps (TNS -31.3 ns, 835 endpoints), hold -92.1 ps at SS, and 2,277 pins over the 320 ps slew limit. 201 of those pins were the loads of one net: a TIELOx1 of the edge builder drove 201 BUFx2 (226 fF over about 70 x 80 um), at 4.3 ns of slew. They carry constants that leave one unit for another, kept as buffers at the unit's edge by synthesis; the tree stage's report had shown the same net at 3.0 ns. The other 2,076 pins were on real nets, up to 580 ps, which placement's estimate had not shown. repair_timing took setup to +0.04 ps in 664 moves (372 resized, 34 buffers), and hold repair at SS took the hold to +15.0 ps with 414 buffers in about 4 minutes. The run then stopped with a Tcl error before it saved its database: the stage script had been edited in the checkout while the run was reading it, and OpenROAD reads its script as it goes. Stages now run from a separate worktree.

grt-6: one tie cell per load, repair_design back, both corners
--------------------------------------------------------------

The stage now gives each tie load a tie cell of its own before the route (repair_tie_fanout: 219 TIELO and 2 TIEHI), runs repair_design on the route's parasitics again, and had both corners loaded so that hold would be repaired at FF too. The route again ended without overflow (12 minutes 11 seconds). repair_design, which had stalled in grt-4, passed all 172,326 nets in about 13 minutes: 332 slew and 11 capacitance violations, 658 buffers in 332 nets, 63 cells resized. Before repair the route gave setup -248.2 ps (TNS -46.5 ns) and hold -82.1 ps; after repair_design, setup repair went from -219.6 ps (455 endpoints) to +0.18 ps. With the fast corner loaded, hold repair found 16,119 endpoints under the 15 ps margin (worst -82.1 ps, TNS -7.7 ns), and had not printed the end of its first pass after 22 minutes, so the run was stopped there; nothing was saved after the route. The stage now repairs hold at SS only, with the tree stage's margin, as cts-7 did; hold at FF is judged by sign-off and by the repair after routing.

grt-7: hold at SS only
----------------------

The stage of commit ced2af1, on 8 threads: tie cells, the route (7 minutes 7 seconds, no overflow), repair on the route's parasitics, incremental route. Before repair, at SS in mode func: setup -284.9 ps (TNS -24.0 ns), hold -93.0 ps. repair_design found 272 slew and 3 capacitance violations and inserted 509 buffers in 272 nets (61 cells resized); setup repair took 385 failing endpoints from -191.5 ps to +0.15 ps (263 resized, 27 buffers); hold repair took 407 endpoints under the margin to +15.0 ps with 498 buffers. The whole stage took 33 minutes. After the incremental route the global route still had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1209974        623011           51.49%             0 /  0 /  0
   M3             1753157        952182           54.31%             0 /  0 /  0
   M4             1351688        480539           35.55%             0 /  0 /  0
   M5             1582618        389090           24.59%             0 /  0 /  0
   M6             1284889        274107           21.33%             0 /  0 /  0
   M7             1385030         87084            6.29%             0 /  0 /  0
   Total          8567356       2806013           32.75%             0 /  0 /  0

The stage's report on the route's parasitics after the incremental route: setup -5.34 ps (TNS -5.34 ps, one endpoint), hold -14.28 ps at SS, design area 37,939 um2 (64% of the core), 13,199 buffers and 5,120 clock buffers. Sixteen pins remain over the slew limit, all of them the outputs of the cloned clock gates that drive the SRAM clock pins (up to 392 ps against 320): the gates are ICGx1, which repair may not resize, and repair_design does not buffer clock nets.

Hold at FF is not repaired by the stage. A probe on the database of cts-7 with the fast corner alone and placement's estimate (mode func) found 3,091 endpoints under 0 ps (1,341 scan inputs, 1,736 data inputs, 14 clock-gate enables), worst -79.2 ps and TNS -41.8 ns, and 19,923 under 15 ps. The skew at the registers (150 ps at FF, cts-7) is their cause; the repair after routing takes them on.

grt-8: hold at SS and FF with a 3 ps margin
-------------------------------------------

A probe on grt-7's database, with both corners loaded and placement's estimate, ran repair_timing -hold -hold_margin 3: 4,430 endpoints under the margin (worst -115.5 ps at FF, on a scan enable pin; then -79 ps on scan inputs), 3,875 buffers in 6 minutes 19 seconds, hold +3.0 ps after it, and setup at -56.9 ps on that estimate. The stage was changed to load both corners and repair hold with that margin (commit c334658), and grt-8 ran it on 6 threads beside the detailed route of grt-7. The route again had no overflow. On the route's parasitics, repair_design inserted 658 buffers in 332 nets, setup repair ended at +0.18 ps, and hold repair found 2,082 endpoints under the margin (worst -82.1 ps) and took them to +3.0 ps with 2,480 buffers, but at about 30 endpoints a minute: the stage took 1 hour 26 minutes in all. After legalization and the incremental route, its report reads setup -99.3 ps (TNS -0.81 ns) and hold -16.5 ps, the worst of both corners on the route's parasitics, so the moves after hold repair cost setup that no later repair won back. Its database is kept for the next detailed route; it has not been routed.
