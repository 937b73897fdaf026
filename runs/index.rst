Runs
====

Every run of the flow that decided something, newest last. Timing is at SS in mode func, with ideal clocks before the clock tree. Overflow is the global router's total overflow. The records beside this table are Synthesis with inferred clock gates, Placement, Inverse transform: three attempts, First whole-tile bench run, RTL timing rework, Clock tree and routing, Clock gates merged and cloned, Detailed routing, Clock-gate enables from registers, Global route and its repair on the netlist with registered gate enables, Sign-off on the first-pass route, Routability-driven placement and the rebuilt chain, The whole sign-off on dr-5 and the whole route of grt-10, The chain of the frozen RTL, The whole sign-off on dr-8 and the chains of the registered ready, The registered ready's chain routed and repaired, The grid's half-pitch M8 straps, The floorplan's M8 mesh and the delivered database, The repair after routing with a slew margin, and The repaired flow from an empty build folder.

=========== ======= ========================== ========= =========== ======== ======== ===== =========================
Run         Commit  Stage reached              WNS (ps)  TNS (ns)    Hold     Overflow DRC   Area
=========== ======= ========================== ========= =========== ======== ======== ===== =========================
synth-0     0911a85 synthesis                                                                224,999 cells, 28,049 um2
place-0     0911a85 repair_timing, stopped     -2,410    -27,080     not run  not run  not   224,999 cells
                    after 42 min                                                       run
synth-1     f9499dc synthesis, clock gates                                                   179,840 cells, 23,904 um2
gpl-1       f9499dc global placement           -987      -1,596      +7       not run  not   28,594 um2 placed,
                                                                                       run   core 355.3 x 177.7 um
gpl-2       db0d0ff global placement           -982      -1,496      +7       not run  not   28,594 um2 placed
                                                                                       run
place-1     9e6819e repair_design, legalized   -647      -600        +7       not run  not   37,415 um2 with macros,
                    (no repair_timing)                                                 run   59% of the core
cts-1       9e6819e clock tree, hold repair    -803      -760        -121     not run  not   12,943 hold buffers
                    (netlist of place-1)                                               run
grt-1       9e6819e global route, stopped      -803      -760        -121     8,112    not
                    after 19 iterations                                                run
synth-2     843c492 synthesis after the RTL                                                  153,991 cells, 21,851 um2
                    timing rework
gpl-3       843c492 global placement           -1,100    -174        +6       not run  not   transpose channel 60 um
                                                                                       run
place-2     843c492 repair_design,             -4.1      -0.05       +6       not run  not   35,447 um2 with macros,
                    repair_timing, legalized                                           run   60% of the core
synth-3     8f3c778 synthesis, CfL select                                                    153,894 cells, 21,902 um2
                    fixed
gpl-4       8f3c778 global placement           -878      -265        +6       not run  not   31,919 scan flops
                                                                                       run
place-3     8f3c778 repair_design,             -11.1     -0.02       +6       not run  not   60% of the core
                    repair_timing, legalized                                           run
cts-2       8f3c778 clock tree, repair         -260      -0.98       -7       not run  not   5,466 hold buffers,
                                                                                       run   skew 224 ps at SS
grt-2       8f3c778 global route, five                                        1,258    not   probe with clock
                    iterations                                                         run   non-default rules off
place-4     61cc202 repair_design,             -102.5    -0.18       +6       6,271    not   inferred gates merged with
                    repair_timing, legalized                                  first,   run   their unit gates
                                                                              0 after
                                                                              15 extra
cts-3       61cc202 clock tree, stopped in     -292      not run     not run  not run  not   registers 457 to 702 ps
                    repair                                                             run
cts-4       a063101 clock tree, hold repair    -490.5    -107.1      -4.5     8,050    not   502 gate clones, 4,221
                                                                              first    run   hold buffers, skew 154 ps
grt-3       7cc3c7b global route, 20 extra                                    0        not   non-default rules off
                    iterations                                                         run
dr-1        7cc3c7b detailed route, stopped                                                  fillers and decaps first,
                    out of memory at 40% of                                                  14 threads
                    the first pass
dr-2        e33b576 detailed route, first pass                                               92,562 violations after
                    in 82 minutes, later                                                     the first pass; 8 threads,
                    passes not finished                                                      47.7 GB, database not saved
synth-4     2e89a91 synthesis, clock-gate                                                    154,851 cells
                    enables from registers
place-5     f992b58 repair_design,             -62.3     -0.08       +6       not run  not   reset to in_ready through
                    repair_timing, legalized                                           run   the east edge
place-6     764c20b as place-5, reset fed      -7.1      -0.02       +6       not run  not   60% of the core
                    from the pin                                                       run
cts-5       f992b58 clock tree, repair         -461.6    -3.3 at     not run  not run  not   621 of 747 misses on the
                    stopped after 15 min                 start                         run   reset term at the gates
cts-6       764c20b clock tree, repair         -281.1    not run     not run  not run  not   before repair; -216.8
                    stopped for memory         (reset)                                 run   with enable trees (probe)
dr-3a       e33b576 detailed route of grt-3,                                                 92,562 violations after
                    stopped in second pass                                                   first pass, as dr-2
dr-3b       d0f01a2 detailed route of grt-3,                                                 92,562 after first pass
                    stopped in second pass                                                   in 1 h 31 min alone; 55
                                                                                             to 70 GB with swap
cts-7       6bee460 enable trees, setup and    +0.2      0           +14.5    not run  not   3,774 hold buffers, skew
                    hold repair (tree of                                               run   184 ps at SS, 63% placed
                    cts-6)
grt-4       c946cad global route of cts-7,                                    50       not   M4 30, M5 6, M6 9, M7 5;
                    repair stopped after 30                                            run   at the west stack's south
                    min in repair_design                                                     end; not saved
grt-5       145325d global route of cts-7, M5  -307.2    -31.3       -92.1    0        not   not saved (script edited
                    to M7 at 0.10 (edit not    (before)  (before)    (before)          run   during the run); a TIELO
                    committed alone)                                                         drove 201 loads
grt-6       51525d3 tie cells, repair_design,  -248.2    -46.5       -82.1    0        not   16,119 hold endpoints
                    hold at SS and FF; stopped (before)  (before)    (before)          run   under 15 ps with FF
                    in hold repair at 22 min                                                 loaded; not saved
grt-7       ced2af1 as grt-6, hold at SS only  -5.34     -0.005      -14.3    0        not   64% placed; 16 SRAM gate
                                                                                       run   outputs over 320 ps slew
dr-4        ced2af1 detailed route of grt-7,                                                 95,432 after the first
                    first pass only                                                          pass, 1 h 15 min plus 21
                    (ROUTE_END_ITER=0)                                                       min pin access, 46.7 GB
grt-8       c334658 as grt-7, hold at SS and   -99.3     -0.81       -16.5    0        not   2,480 hold buffers; 1 h
                    FF, 3 ps margin                                                    run   26 min; not routed
so-dr4      ced2af1 sign-off groups on the     -116.5    -10.8       -54.2             fail  2,292 pins over slew;
                    final database of dr-4     (SS)      (SS)        (FF)                    4,620 LVS shorts; skew
                                                                                             285 ps at SS
synth-5     f6c067d synthesis keeping memory                                                 153,080 cells, 31,842
                    words and state codes                                                    flops
place-7     f6c067d routability-driven gpl,    -5.27     -0.055      +5.7     not run  not   60% of the core; gpl
                    repair_timing, legalized                                           run   inflation +10.4%
cts-8       f6c067d clock tree, setup and hold -10.9     -0.16       +4.8     not run  not   6,758 hold buffers, 64%
                    repair (SS and FF)                                                 run   placed
grt-9       f6c067d global route of cts-8,     -15.2     -0.031      +1.2     0        not   2.064 m of wire; 420 hold
                    repair at SS and FF                                                run   buffers; 44 min
dr-5        f6c067d detailed route of grt-9,                                                 57,949 after the first
                    first pass only                                                          pass (6,449 shorts), 56
                    (ROUTE_END_ITER=0)                                                       min, 44.9 GB
cts-9       ab2781c as cts-8, chains by clock  -11.3     -0.16       +4.7     not run  not   5,652 hold buffers
                    arrival band                                                       run
grt-10      ab2781c global route of cts-9,     +0.07     0           +2.9     0        not   2.076 m of wire; 392 hold
                    repair at SS and FF                                                run   buffers; 35 min
so-dr5      f6c067d sign-off timing on the     -86.8     -5.9 (SS)   -10.1                   2,067 pins over slew;
                    final database of dr-5     (SS)                  (FF)                    skew 132 ps at SS
dr-6        f6c067d whole route of grt-9,                                                    57,949 after the first
                    stopped in the second pass                                               pass, 30,969 at 60% of
                                                                                             the second
so-dr5-all  feb99af whole sign-off run on the  -86.8     -5.9 (SS)   -10.1             fail  SIGNOFF FAIL: ir 4.94%,
                    final database of dr-5     (SS)                  (FF)                    clocks; 3,073 LVS shorts;
                    (f6c067d's flow), --record                                               19 of 22 DRC rule items
eco-t1      f1f378c make eco's repair on a     +0.004    0           +3.0                    313 hold and 450 slew
                    copy of dr-5's route, up                                                 buffers; 2,599 nets to
                    to its detailed route                                                    route again
dr-7        ab2781c whole route of grt-10,                                                   2 after 64 passes
                    64 passes                                                                (58,205 after the
                                                                                             first); 42.2 GB peak
synth-6     accfb8d synthesis keeping every                                                  162,986 cells, 23,182
                    register under its name                                                  um2; rtl passes
synth-7     3b37c13 synthesis of the frozen                                                  158,620 cells, 22,369
                    RTL (constant and equal                                                  um2; rtl passes at the
                    registers trimmed)                                                       floorplan
so-dr7      adb3aa3 sign-off decks, layout and                                         pass  DRC and LVS pass; grid
                    timing on dr-7's final                                                   and placement pass;
                    database, before make eco                                                timing and the rest had
                                                                                             not reported
place-8     0a47161 frozen RTL (synth-7),      -63.2     -0.43       +6.6     not run  not   12 threads
                    transpose stacks with a                                            run
                    1.08 um gap
cts-10      0a47161 clock tree and repair      -176.0    -1.58       +4.7     not run  not   6,108 hold buffers
                                                                                       run
grt-11      0a47161 global route and repair    -103.6    -0.65       +2.3     0        not   2.148 m of wire; 347 hold
                    (13 endpoints, predictor                                           run   buffers; 38,820 um2
                    to parser ready)
dr-8        0a47161 whole route of grt-11, 7                                           0     2 h 40 min on 12 threads;
                    passes                                                                   1.772 m of wire; 0
                                                                                             antenna violations
so-dr8-all  fe41791 whole sign-off run on the  -119.0    -8.9 (SS)   -13.0             pass  drc, lvs, grid, macros,
                    final database of dr-8,    (SS)                  (SS)                    power pass; rtl (7 SRAM
                    before make eco, --record                                                gates), slack and
                                                                                             electrical fail; 7
                                                                                             groups' results lost
cts-t       b975ce9 tree stage alone on dr-8's                                not run  not   skew 123 to 106 ps at SS;
                    placement, gates split by                                          run   TT sink pins over 60 ps
                    30 um span (trial)                                                       327 to 7 (estimated)
synth-8     761db30 synthesis, registered                                                    159,022 cells, 22,428 um2
                    predictor ready
place-9     761db30 repair_timing, legalized   -5.85                          not run  not   6 threads
                                                                                       run
cts-11      761db30 clock tree and repair      -103.2                met      not run  not   4,949 hold buffers; tile
                                                                                       run   idle into the parser
synth-9     1bd1a70 synthesis, registered                                                    22,428 um2
                    tile-wide idle
place-10    1bd1a70 repair_timing, legalized   -4.75     -0.017      +6.3     not run  not   10 threads
                                                                                       run
cts-12      1bd1a70 clock tree and repair      -2.0      -0.003      +4.5     not run  not   4,704 hold buffers, 1,495
                                                                                       run   gate clones
grt-12      1bd1a70 global route and repair (4 -50.2     -0.117      +2.8     0        not   2.142 m of wire; 164 hold
                    endpoints, one lane's tap                                          run   buffers; 232 slew pins
                    select)
dr-9        1bd1a70 whole route of grt-12,                                                   57,825, 8,840, 6,897;
                    stopped in the fourth                                                    5,029 at half the fourth;
                    pass                                                                     47.8 GB peak with swap
synth-10    a179707 synthesis from an empty                                                  22,428 um2, as synth-9
                    build folder (flow and RTL
                    of 1bd1a70)
place-11    a179707 repair_timing, legalized   -10.19    -0.049      +5.7     not run  not   10 threads
                                                                                       run
cts-13      a179707 clock tree and repair      +0.53     0           +4.7     not run  not   4,306 hold buffers
                                                                                       run
grt-13      a179707 global route and repair    -2.48     -0.003      +2.9     0        not   2.075 m of wire; 76 hold
                                                                                       run   buffers; 81 slew lines
dr-10       a179707 whole route of grt-13, 6                                           0     95 min on 12 threads,
                    passes                                                                   alone; 1.703 m of wire
dr-10-final a179707 final stage on dr-10 as    -126.0    -6.688      +4.4              not   fallback beside make eco;
                    the router left it                                                 run   lane tap selects
eco-1       1873a96 make eco on dr-10's        +0.1      0           +3.0                    52 slew pins; route of
                    extraction (SS and FF);                                                  1,993 nets stopped in its
                    repair's own figures                                                     third pass (DRT-1231)
so-dr10     1873a96 sign-off groups on dr-10's -126      -6.688 (SS) -5.7              not   rtl passes but for its
                    final database, before                           (FF)              run   stale pending row; ir
                    make eco                                                                 2.73% and 2.90%
eco-2       5383367 make eco on dr-10's        +0.1      0           +3.0              0     2,528 nets routed again
                    extraction, nets of                                                      in 1 h 8 min (16,330,
                    resized cells rerouted                                                   791, 428, 13, 0)
final-e2    5383367 final stage on eco-2       -21.43    -0.111      +3.32             not   lane tap selects; 1.709
                                                                                       run   m of wire
swap-1      d275c01 setup repair by threshold  +3.0      0           +2.7                    35 cells to a faster Vt;
                    swaps on eco-2's                                 (FF)                    SLVT 8.21%
                    extraction
final-s1    d275c01 final stage on swap-1      +3.01     0           +3.32                   64 slew lines; clock
                                                                                             report skew 113 ps (SS)
so-s1       d275c01 whole sign-off run on      +3.0      0 (SS)      +2.7              pass  SIGNOFF FAIL: 23 pass;
                    final-s1, --record         (SS)                  (FF)                    slack only on its stale
                                                                                             row; ir, clocks, 64 slew
                                                                                             pins, goals open
swap-2      81f9a6a as swap-1, and slew        +3.0      0           +2.7                    12 slew drivers to SLVT;
                    drivers to the fastest                           (FF)                    no pin over the limit
                    threshold
final-s2    81f9a6a final stage on swap-2      +3.01     0           +3.32                   no slew line; SLVT 8.2%
so-s2       bfffb74 whole sign-off run on      +3.0      0 (SS)      +2.7              pass  electrical passes too;
                    final-s2, --record         (SS)                  (FF)                    ir, clocks (port skew),
                                                                                             goals open
vt-2        81f9a6a make vt_eco on final-s2    +3.0      0 (SS)      +3.0                    SLVT 2.0%, RVT 89.7%;
                                               (SS)                  (FF)                    leakage -55.8%
so-vt2      bfffb74 sign-off frozen, slack,    +3.0      0 (SS)      +3.0                    clocks fails on port skew
                    electrical, clocks on vt-2 (SS)                  (FF)                    59.7 ps, as the base
grid-p      35989dd drop probe on final-s2, M8                                               VDD 2.73 to 1.48%, VSS
                    at half pitch                                                            1.57% with a north-edge
                                                                                             strap
final-g1    0ab28da final stage, straps added  +2.66     0                                   one slew pin (320.49 ps)
                    after the swaps (not                                                     from the straps' coupling
                    committed)
final-g2    0ab28da final stage on straps,     +3.21     0           +17.11                  one slew pin (320.49 ps);
                    then swaps with 33 clock                         (SS)                    clock report skew 95 ps
                    buffers to RVT                                                           (SS)
slew-1      0ab28da repair_design on the                                               not   55 nets; route stalled in
                    straps' extraction, route                                          run   swap at 62 GB; left out
so-g2       ec92b8e whole sign-off run on      +3.2 (SS) 0 (SS)      +2.7              pass  OPEN: 26 pass; ir, clocks
                    final-g2, --record                               (FF)                    pass; slew pin, goals
                                                                                             open
vt-3        0ab28da make vt_eco on final-g2    +3.2 (SS) 0 (SS)      +3.1                    SLVT 2.0%, RVT 90.0%;
                                                                     (FF)                    leakage -56.2%
so-vt3      f283a77 whole sign-off run of      +3.2 (SS) 0 (SS)      +3.1              pass  FAIL on record only (no
                    recon_tile_vt on vt-3                            (FF)                    --record row); 27 pass
synth-11    6ec8297 synthesis from an empty                                                  same sources as synth-10
                    build folder
grt-p       6b5c909 chain to global route, M8                                                first try of the floorplan's
                    at 10.8 um (old offset),                                                 M8 mesh; stopped for the
                    stopped                                                                  north VSS strap
gpl-5       6ec8297 global placement, scan                                                   32,525 scan flops in 16
                    stitched                                                                 chains
place-12    6ec8297 repair_timing, legalized   +0.43     0           not run  not run  not   12 threads
                                                                                       run
cts-14      6ec8297 clock tree and repair      +0.08     0           +5.0     not run  not   4,432 hold buffers
                                                                                       run
grt-14      6ec8297 global route and repair    -0.02     0           -1.47    0        not   2.030 m of wire
                                                                                       run
dr-11       6ec8297 whole route of grt-14, 6                                           0     105 min on 12 threads;
                    passes                                                                   1.668 m of wire
eco-3       6ec8297 make eco on dr-11's        0.0       0           +3.1                    2,262 slew pins to 13 on
                    extraction; repair's own                                                 its estimate; route of
                    figures                                                                  2,423 nets stopped
                                                                                             (DRT-1231, retry)
eco-4       8c54696 make eco on dr-11's        0.0       0           +3.1              0     whole new detailed route,
                    extraction, whole new                                                    5 passes, 107 min; 1.674
                    detailed route                                                           m of wire
swap-3      97e5a55 threshold swaps on eco-4's +3.5      0           +0.8                    5 of 39 clock buffers
                    extraction                                       (FF)                    taken back for hold; 81
                                                                                             swaps; 19 slew pins
final-4     97e5a55 final stage on swap-3      +3.54     0           +10.08                  18 slew pins (worst
                                                                                             349.3 ps)
vt-4        97e5a55 make vt_eco on final-4     +3.5      0           +2.5                    SLVT 1.8%, RVT 88.8%;
                                                                     (FF)                    leakage -57.1%
so-4        97e5a55 whole sign-off run on      +3.5 (SS) 0 (SS)      +0.8              pass  OPEN: 26 pass;
                    final-4, --record                                                        electrical, goals open
so-vt4      97e5a55 sign-off run of            +3.5 (SS) 0 (SS)      +0.8              pass  20 pass; killed for
                    recon_tile_vt on vt-4                                                    memory in routing
so-5        aa2cb02 make signoff: whole        +3.5 (SS) 0 (SS)      +0.8              pass  OPEN: 26 pass;
                    sign-off on final-4,                                                     electrical, goals open
                    --record
so-vt5      aa2cb02 make signoff: whole        +3.5 (SS) 0 (SS)      +2.5              pass  OPEN: 27 pass, frozen
                    sign-off of recon_tile_vt                                                24 of 24; electrical,
                    on vt-4, --record                                                        goals open
eco-5       a9c30f8 make eco on dr-11's        0.0       0           +3.1              0     15% slew margin: 1,231
                    extraction with a 15%                                                    buffers, 525 resized, 0
                    margin, whole new route                                                  slew pins; route 5
                                                                                             passes, 1.672 m
swap-4      16ad39c threshold swaps on eco-5's +3.3      0           +0.1                    52 clock buffers to RVT,
                    extraction                                       (FF)                    20 launch registers
                                                                                             slower for hold; 100
                                                                                             swaps; 0 slew pins
final-5     16ad39c final stage on swap-4      +3.29     0           +0.15                   no slew pin at SS
vt-5        16ad39c make vt_eco on final-5     +3.3      0           +1.2                    SLVT 1.6%, RVT 90.9%;
                                                                     (FF)                    leakage -60.0%; 0 slew
                                                                                             pins
synth-12    d70f01c synthesis from an empty                                                  same sources as synth-11
                    build folder (chain 17)
gpl-6       d70f01c global placement, scan     -2,808    -1,600      +5.8     not run  not   7.65% routability
                    stitched                                                           run   inflation
place-13    d70f01c repair_timing, legalized   -5.41     -0.030      +6.0     not run  not   60% utilization
                                                                                       run
cts-15      d70f01c clock tree and repair      -5.69     -0.007      +3.7     not run  not   4,314 hold buffers
                                                                                       run
grt-15      d70f01c global route and repair    -0.65     -0.001      +1.7     0        not   2.061 m of wire
                                                                                       run
dr-12       d70f01c whole route of grt-15, 8                                           0     103 min on 12 threads;
                    passes                                                                   1.698 m of wire
eco-6       d70f01c make eco on dr-12's        +0.1      0           +3.0              0     1,133 buffers, 336
                    extraction with a 15%                                                    resized, 0 slew pins;
                    margin, whole new route                                                  route 6 passes, 1.702 m
swap-5      d70f01c threshold swaps on eco-6's                       -7.6                    FLW-0106 after 63 launch
                    extraction, stopped                              (FF)                    registers slower; 12
                                                                                             endpoints, no database
=========== ======= ========================== ========= =========== ======== ======== ===== =========================
