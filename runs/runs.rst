.. ===========================================================================
.. runs.rst: table of flow and sign-off runs
.. ===========================================================================

==============
mem_slice runs
==============

Every run that decided something is listed below, failed ones too. Slack is
at the slow corner in functional mode unless stated, with 5% OCV and 27 ps of
setup uncertainty. Hold is at the fast corner. Before a clock tree, clocks are
ideal and hold is only indicative. Area is standard-cell area without the
macros. Timing of paths into and out of the SRAMs rests on the kit's
typical-only SRAM views and is an estimate.

====  =========  ===========  ========  =========  ======  ==========  ======  ==========  =========  =====================
Run   Level      Stage        WNS (ps)  TNS (ps)   Hold    Overflow    DRC     Area (um2)  Commit     Record
                 reached                           (ps)
====  =========  ===========  ========  =========  ======  ==========  ======  ==========  =========  =====================
1     mem_tile   placement    +30.3     0          -4.2    n/a         n/a     2,812       937272d    first placement
2     mem_seq    placement    +199.5    0          -9.1    n/a         n/a     889         9f38d10    first placement
3     mem_tile   placement    +100.8    0          n/a     n/a         n/a     n/a         937272d    eco1_reserve.rst
4     mem_tile   placement    +103.2    0          -3.2    n/a         n/a     2,809       28cce34    eco1_reserve.rst
5     mem_tile   global rt.   n/a       n/a        n/a     52,161      n/a     2,809       1ec46a7    mem_tile_grt1.rst
6     mem_tile   global rt.   n/a       n/a        n/a     46,311      n/a     n/a         1ec46a7    mem_tile_grt1.rst
7     mem_seq    placement    +131      0          n/a     n/a         n/a     889         1ec46a7    first placement
8     mem_slice  placement    -0.01     -0.01      n/a     n/a         n/a     n/a         2750488    top placement
9     mem_seq    final        +15.8     0          +6.4    0           0       1,040       2b22b90    mem_seq_first_pass.rst
10    mem_tile   placement    +39.0     0          -6.4    n/a         n/a     2,850       f58cfec    mem_tile_grt2.rst
11    mem_tile   global rt.   n/a       n/a        n/a     0           n/a     2,850       f58cfec    mem_tile_grt2.rst
12    mem_slice  placement    0         0          n/a     n/a         n/a     n/a         f58cfec    top placement
13    mem_tile   clock tree   -26.7     -153.6     -56.6   n/a         n/a     n/a         f58cfec    tile clock tree
14    mem_tile   final        -29.2     -1,703     -1.5    0           1       3,454       eb1bd59    mem_tile_route1.rst
15    mem_tile   global rt.   n/a       n/a        n/a     48,991      n/a     n/a         dd543e8    mem_tile_target.rst
16    mem_tile   final        -32.9     -1,062     +0.25   0           1       3,449       b50b375    mem_tile_route2.rst
17    mem_seq    final        +33.6     0          +5.0    0           0       1,040       38f10a4    make_signoff1.rst
18    mem_tile   final        -26.5     -60.8      -12.3   0           1       3,445       25031b4    make_signoff1.rst
19    mem_slice  clock tree   n/a       n/a        n/a     n/a         n/a     n/a         38f10a4    mem_slice_route1.rst
20    mem_slice  final        -60.6     -4,215     -90.4   0           0       n/a         deb5b8d    mem_slice_route1.rst
21    mem_slice  final        -9.7      -9.7       -76.1   0           2       n/a         39f2ec5    mem_slice_route2.rst
22    mem_tile   det. route   -48.2     n/a        +6.6    0           1       n/a         39f2ec5    mem_tile_route3.rst
23    mem_slice  det. route   n/a       n/a        n/a     0           9,486   n/a         39f2ec5    mem_slice_route2.rst
24    mem_slice  final        -22.9     -22.9      -43.4   0           2       n/a         1a74d79    mem_slice_route2.rst
25    mem_seq    final        +33.6     0          +5.0    0           0       1,040       74da473    make_signoff2.rst
25    mem_tile   final        -26.5     -60.8      -12.3   0           1       3,445       74da473    make_signoff2.rst
25    mem_slice  final        -22.9     -22.9      -43.4   0           2       n/a         74da473    make_signoff2.rst
26    mem_slice  repair       -55.0     -157.4     +9.6    0           0       n/a         42b9945    route_repair.rst
27    mem_tile   repair rt.   n/a       n/a        n/a     129         17,677  n/a         42b9945    route_repair.rst
28    mem_slice  repair       met       0          -0.6    0           0       n/a         42b9945    route_repair.rst
29    mem_tile   placement    +112.8    0          -6.1    n/a         n/a     2,690       52a88d0    eco1_reserve.rst
30    mem_tile   global rt.   n/a       n/a        n/a     43,427      n/a     2,826       3b63356    mem_tile_target.rst
31    mem_seq    clock tree   +15.0     0          +10.0   n/a         n/a     975         f2f93c2    seq_budgets.rst
32    mem_seq    final        +17.8     0          +7.8    0           0       1,010       b4fad2a    mem_seq_outline.rst
33    mem_tile   global rt.   +13.1     0          n/a     ~120,000    n/a     n/a         24c4607    mem_tile_route4.rst
34    mem_tile   final        +21.0     0          +1.6    0           0       3,228       057a53a    mem_tile_route4.rst
35    mem_tile   global rt.   +17.6     0          n/a     39          n/a     n/a         057a53a    mem_tile_route4.rst
36    mem_tile   clock tree   n/a       n/a        -11.7   n/a         n/a     n/a         057a53a    mem_tile_route4.rst
37    mem_seq    final        +30.5     0          +7.6    0           0       1,003       eab4226    signoff.csv
38    mem_slice  global rt.   -12.3     -7,355     -45.0   559         n/a     n/a         24c4607    note 38
39    mem_slice  repaired     +20.0     0          +6.3    0           0       n/a         95315af    note 39
40    mem_tile   ECO 1        +21.0     0          +1.6    0           2       n/a         95315af    eco_gather_base.rst
41    mem_tile   ECO 1        +20.9     0          +1.6    0           0       n/a         591ed64    eco_gather_base.rst
42    mem_slice  ECO 2 place  -5.8      n/a        +7.2    n/a         n/a     n/a         c81d131    note 42
43    mem_slice  repair rt.   +20.6     0          +10.0   0           218     n/a         45e9bdd    note 43
44    mem_slice  ECO 2        -83.6     -324.7     -5.1    0           0       n/a         45e9bdd    note 44
45    mem_slice  repaired     +20.3     0          +10.0   0           1       n/a         4823b8d    note 45
46    mem_slice  ECO 2        -60.8     -630.4     -3.4    0           0       n/a         1f5149b    note 46
47    mem_slice  repaired     +18.5     0          +9.7    0           0       n/a         6ecabaf    note 47
48    mem_slice  repaired     n/a       0          n/a     0           0       n/a         51b14ac    note 48
49    mem_slice  ECO 2 route  n/a       n/a        n/a     0           n/a     n/a         771c70b    note 48
50    mem_seq    final        +30.5     0          +7.6    0           0       1,003       05c754a    note 50
50    mem_tile   repaired     +21.0     0          +1.6    0           0       3,228       05c754a    note 50
50    mem_slice  repaired     +20.7     0          +10.1   0           0       2,195       05c754a    note 50
50    mem_tile   ECO 1        +21.0     0          +1.6    0           0       3,238       05c754a    note 50
50    mem_slice  ECO 2        -428.7    -1,087.3   +4.8    0           0       n/a         05c754a    note 50
53    mem_seq    final        +30.5     0          +7.6    0           0       1,003       416beb8    note 53
53    mem_tile   repaired     +21.0     0          +1.6    0           0       3,228       416beb8    note 53
53    mem_slice  repaired     +20.7     0          +10.1   0           0       2,195       416beb8    note 53
53    mem_tile   ECO 1        +21.0     0          +1.6    0           0       3,238       416beb8    note 53
53    mem_slice  ECO 2        -271.9    -1,516.9   +3.5    0           0       n/a         416beb8    note 53
54    mem_slice  ECO 2        +2.1      0          -2.1    0           0       n/a         6311c66    note 54
56    mem_tile   ECO 1        +21.0     0          +1.6    0           0       n/a         6311c66    note 56
56    mem_slice  ECO 2        +2.0      0          +10.0   0           0       n/a         6311c66    note 56
====  =========  ===========  ========  =========  ======  ==========  ======  ==========  =========  =====================

Notes on the runs:

1. First placement of the tile on its first floorplan (120 x 144 um), 28.0%
   of the free core. Its worst path was ``test_mode`` in the flow's own
   constraints, which leave the test inputs free.
2. First placement of the sequencer at NUM_AGEN 8, 12.2% of the free core.
3. Base run of the ECO 1 reserve check: 289.4 ps on the byte 0 select, under
   the 300 ps limit.
4. Tile with the one-hot address spine: the reserve rose to 426.4 ps. Worst
   path ``cmd_wr_stream`` through the tap select tree, a fanout of 2,048.
5. First global route of the tile, placement density 0.60. Not routable: the
   stream slots beside the macro band need more east-west tracks than M6
   gives over the macros.
6. The same at placement density 0.35. The overflow moved into the margins
   and channels.
7. Sequencer at NUM_AGEN 12 with the one-hot spine, 12.6% of the free core.
   Worst path ``u_fetch.head`` through the generator select into the outer
   row register.
8. Top with the partitions' views (tile from its clock tree database,
   sequencer from a placement). Worst path ``u_spine3.command[30]``, the
   spine register below tile 3, fed from the initialization mux in channel 0.
   Estimated from global route, the slack is 0 ps at worst, with +70 ps on
   the spine to tile 3.

9. Sequencer from placement to GDS and a full sign-off run: SIGNOFF PASS.
   Hold is at the fast corner with routed parasitics, DRC counts the markers
   that the sign-off deck judges.

10. Tile on the split floorplan (119.988 x 158.760 um, macro band across the
    middle, stream slots of 0.256 um beside the two logic regions),
    placement density 0.35, 24.2% of the free core.
11. Its global route: no overflow, 42.5% use. The flow's own report after
    the clock tree shows -232.4 ps at the stream outputs, because it counts
    the tree's delay against the output budget; run 13 times the same
    database as sign-off does.
12. Top on the taller tile, 130 x 749.25 um, with views of the split tile's
    placement and of the routed sequencer (``make abstract-mem_tile
    mem_slice-place mem_slice-report``). WNS is 0 with placement and with
    global-route parasitics. The spine to tile 3 keeps +91.8 ps and +202.7
    ps. With views of the study placement of the same floorplan, the
    global-route estimate had given -0.88 ps on ``op_ready`` through the
    reset gate.

13. The tile's clock tree database of run 11, timed with the functional
    constraints read after the tree (port budgets from the mean clock
    arrival, 380.6 ps), propagated clocks and placement parasitics, before
    any repair. The worst path is the tap select ``cmd_wr_stream[2]`` to
    ``u_tap/write_data[255]`` in the north half: the select fans out to both
    halves through three buffers, and the tap's clock gate branch reaches
    its register at 288.2 ps, 92 ps before the mean. This is the review's
    finding C3. Hold at the fast corner is -56.6 ps before hold repair.

14. First detailed route and sign-off of the tile. Four SRAMs were clocked
    from leaves behind clock gates, so gate-level simulation failed. DRC
    counts the router's violations.
15. The tile's floorplan scripts at the 46% outline (119.988 x 124.74 um),
    through global route.
16. The tile rebuilt from its clock tree with the fixes of run 14: gate-level
    simulation, equivalence, port skew and IR drop (1.17%) pass, and four
    misses remain.

17. The sequencer rebuilt from its RTL by ``make signoff`` with the flow of
    run 9. Sign-off passes every check. Setup moved from +15.8 ps to
    +33.6 ps, so the first pass failed only ``record``, and the figures were
    recorded again with ``--record``.
18. The tile rebuilt from its RTL, then again from global route without the
    flow's own repair there. Setup -26.5 ps on three stream outputs and
    -10.6 ps on the tap select, hold -12.3 ps on 24 scan inputs of fabric
    registers. TNS sums the failing setup endpoints of both kinds.
19. First clock tree of the top, on views of the partitions' clock tree
    databases. Hold repair put 7,366 buffers on the stream inputs and
    detailed placement failed.
20. The top from its clock tree to GDS on the same views, the stream inputs
    kept from repair, then signed off with views of the final partitions
    (``signoff run signoff/mem_slice.toml -D top=...``). Hold is the worst of
    the three corners. No standard-cell area is given, because the sign-off
    figure includes the partitions.
21. The top from its RTL to GDS on views of the final partitions of runs 17
    and 18, signed off in full, with the timing audit finished at patience
    6. Hold is at FF in functional mode; at SS in shift mode it is -86.0 ps.
    DRC counts the deck's markers in the 195 windows it ran.
22. A repair hook after detailed routing on the tile of run 18, on its
    extracted parasitics, then a second detailed route of the whole tile.
    The figures are the flow's extraction, not sign-off's. Not kept.
23. The top of run 21 from its floorplan with wide M5 straps in the side
    strips. Detailed routing was stopped after three passes (DRC is the
    router's count). The grid was not kept.
24. The routed top of run 21 with its clock buffers swapped between
    thresholds on the extracted layout, then signed off. Functional hold is
    met at SS. The first final report had lost the router's patches. Made
    again without that fault, it passes the routing check with the same
    slack, and sign-off ends OPEN with every miss listed.

25. ``make signoff`` from a clean checkout of commit 74da473 (8 threads,
    partitions side by side), with the own checks. The partitions came out
    as runs 17 and 18 to the last figure.
26. The routed top of run 24 repaired in its ``repair`` variant, with the
    scripts of commit 42b9945 before the flow's cell list was applied and
    the setup margin raised. Figures are the flow's final report.
27. The routed tile of run 18 repaired in its ``repair`` variant. The
    repair met its targets, and detailed routing was stopped at 80% of
    its first pass. Overflow is global route's, DRC the router's count.
28. The routed top of run 24 repaired as commit 42b9945 does it, then
    signed off. Functional setup and hold are met at every corner in
    sign-off, and hold is shift mode's at FF. One rerouted net was left
    without a wire and was routed again in a session of its own, after
    which routing and parasitics pass.

29. The tile with the write's source stream one-hot on the spine (finding
    L3), synthesized and placed by ``make eco1-reserve`` with its patched
    copy. The ECO 1 reserve is met with 414.2 ps, and the tap select
    keeps +112.8 ps at placement against +40.6 ps on the placement of runs
    18 and 25. Hold is indicative, with ideal clocks.
30. The tile at its 46% outline (119.988 x 124.74 um) with the graded stream
    slot plan (``make mem_tile-target-grt TARGET_TILE_SLOTS=graded``),
    through global route. Area is at placement, before the clock tree. It is
    not adopted, because a vertical cut through the macro band has less
    capacity than the stream nets and the other crossings need, whatever the
    pin plan.
31. The sequencer with its op inputs registered at the pins and its new
    port budgets (finding L6), from synthesis through the clock tree and
    its repair on 2 threads. Figures are the repair's own after the tree,
    with placement parasitics. The rebuild of run 25 ended the same step at
    +10.6 ps and +10.0 ps with the old RTL and budgets.
32. The sequencer rebuilt from its RTL at its utilization target, 65.448 x
    34.29 um, and signed off. A first build at 67.986 x 34.29 um, the
    outline computed from run 9's cell area, routed at 51.66% and set the
    width of the second. Both passed sign-off once their figures were
    recorded, and a later run on the second compared them and passed.

33. The tile with the L3 and L6 RTL and the placement by query of the
    specification, section 6.7 (fabric registers at the stream's exit edge,
    placement repair split at 80 um, hold margins of 25 and 15 ps). Slack
    is the tree's repair with placement parasitics. Global route was
    stopped after eight of its 30 extra iterations, with about 120,000
    tracks of overflow in every part of the tile.
34. As run 33 without the placement by query, hold margins of 10 and 5 ps,
    on 6 threads, the settings of commit 057a53a given on the command line.
    Global route ended with 70 tracks of overflow (GRT-0116) at the
    platform's layer adjustment of 25%, and with none at 20%, from where the
    run went on to its final layout and its repair on the routed database
    (commit 95315af). Slack and hold are sign-off's on the repaired tile,
    hold the worst of the three corners.
35. As run 34 without the placement repair split at 80 um
    (``PRE_RESIZE_TCL=``): 39 tracks of overflow at 25%, none at 20%.
36. Run 34's placement with the hold margin of 25 ps on the tree
    (``HOLD_SLACK_MARGIN=25``): 12,141
    hold buffers, stopped at the cap of 50% of the instances (RSZ-0060),
    with -11.7 ps of hold left on the fabric scan inputs.
37. The sequencer rebuilt from the RTL of L3 and L6 on 4 threads, signed
    off with ``--record``: SIGNOFF PASS, the figures of runs/signoff.csv.

38. The top on the new floorplan (704.43 um, the sequencer at the west end
    of the south band) and grid, with the L3 and L6 RTL, on views of run
    33's tile and run 37's sequencer taken at their clock trees, 4 threads.
    Slack and hold are the tree's repair with placement parasitics. The
    tree put the tiles' registers at 824.7 ps (SS), the sequencer's at
    877.7 ps and the top's taps at 890 to 901 ps, 15 to 26 ps later than
    the offset of 50 ps asks. Global route ended with 559 tracks of
    overflow, all south of channel 0: the AXI4-Lite, reset and irq pins
    stood below the sequencer, which only northbound M7 crosses, and their
    nets ran east to the band's logic through the 2.3 um strip under the
    sequencer. The floorplan now keeps those pins east of the sequencer
    (commit 7e9a4e1).

39. The top on the final views of runs 34 and 37 (the tile's base variant),
    placed on views of run 34 taken at global route while the tile was
    routed, 6 to 8 threads. The floorplan keeps the south pins east of the
    sequencer. The tree put the tiles' registers at 696.0 ps (SS) and the
    top's taps at 723 to 771 ps. Global route had no overflow (7 minutes),
    and detailed route took 80 minutes to reach no violation: from its
    sixth pass on, its last 1,800 violations lay in the east side strip,
    where a VDD and VSS M5 pair of the core grid stood at x = 129.8 um
    under the east M4 stream pins and its via stacks shorted their wires
    (358 shorts, 790 end-of-line keep-outs on M4 in the fifth pass). The
    grid script no longer makes that pair. Stage times on this machine,
    shared with other runs: synthesis 0.5 min, floorplan 3, placement 8,
    clock tree 28, global route 7, detailed route 80, fill and final
    report with the clock balance 55 (37 clock buffers swapped). Its
    final report gave setup +11.8 ps and hold +8.8 ps at SS, and hold
    -72.8 ps at FF (TNS -3,340 ps), before the repair on the routed
    layout. The repair on the routed layout (``make mem_slice-repair``, 10
    threads, about an hour) resized or added 644 cells, 73 hold buffers of
    them in shift mode, and routed 1,480 nets again to no violation. Its
    final report gives setup +23.0 ps and hold +29.2 ps at SS and hold
    -5.7 ps at FF (TNS -185 ps). The skew script on the final netlists and
    parasitics measured 88.9 ps at SS and 79.7 ps at FF over 13,582 clk
    registers, with the top's 532 registers at 675 to 712 ps against the
    tiles' 623 to 679 ps at SS. Sign-off on the repaired layout, run
    with ``--only slack,ir,routing`` (8 threads, 7 minutes), passed slack
    in both modes at SS, TT and FF (setup +20.0 ps on op_data into the
    sequencer, hold +6.3 ps at FF in shift mode), routing, and IR drop at
    1.10% (VDD) and 1.08% (VSS). A second partial run passed LVS,
    electrical, placement, grid, macros, parasitics and power. DRC, the
    bench and the timing audit were not run. Flat timing (own script, both partitions' netlists and
    parasitics) met func setup and hold at SS (+27.0 ps, +7.4 ps) and
    missed hold at FF by 27.2 ps in func and 24.7 ps in shift mode, on the
    stream inputs into the tiles' fabric registers, which the top's
    sign-off on the tiles' views passes. The tile took 80 minutes
    from its RTL to its final layout (detailed route 47, 8 threads) and 50
    for its repair (4 threads), the sequencer 21 (4 threads). The full
    sign-off of the repaired top, at commit c81d131 on 6 threads, took 103
    minutes (DRC 35, the timing audit 66). It passed 27 checks, DRC among
    them with the deck on 185 of the die's 923 windows, and bench,
    coverage, mutants, gate-level simulation, equivalence, crossings, sdc,
    exceptions and constrained. It failed only on the pending row of DRC,
    which no marker matched any more, and levels stayed open for the
    tile's outline goal. With that row removed, a second full sign-off with
    ``--record`` at commit 45e9bdd (6 threads, 84 minutes) gave SIGNOFF OPEN with 28 checks
    passed and only levels open, and its figures are in signoff.csv.

42. ECO 2 (``make uncorr_flag-eco``) on the repaired top of run 39, 4
    threads. The cone swap added 281 cells and its repair 93 hold buffers,
    with no instance moved. Setup at SS fell from +20.5 ps to -5.8 ps at
    placement and stayed there: the read decode hangs new loads on nets
    that old gates drive (the input buffer of ``axi_araddr[5]`` drives 33
    pins at 149 ps of slew), and the repair could size only the new cells.
    The run was stopped in its detailed route to free the cores. The ECO
    script now lets the old drivers of new loads change size in place and
    take hold buffers on their own nets. On the same input, one driver
    grew and setup came back to +20.5 ps, hold at FF +7.2 ps.

43. The repair of run 39's routed top again, with the stream input port
    buffers sized from flat timing (``flow/mem_slice/stream_hold.tcl``), in a
    copy of run 39's build folder, 8 threads. Flat timing of the base's
    final layout gave the same slack as on run 39's repair to within
    0.1 ps. The func step swapped 6,766 of the 8,192 port buffers (1,133
    HB1xp67, 2,443 HB2xp67, 2,232 HB3xp67, 958 HB4xp67), of which 113 stay
    short of the 5 ps target with at most +1.0 ps, and the repair then
    added 469 hold buffers as in run 39. Timing on the views was unchanged
    (setup +20.6 ps at SS, hold +10.0 ps at FF). The 7,250 changed cells
    put 14,403 nets into the route, and detailed routing failed twice.
    Both times its first round left 9,979 violations, and after 17 rounds
    218 remained, falling about 10% a round, when the router stopped
    (also with 40 rounds allowed) and ended with DRT-0206 on three output
    port nets in the east strip (``st_e_out[3441]``, ``[3602]`` and
    ``[3604]``, near x = 129.5 um, y = 553 um). Each attempt took 70
    minutes. No database was written, so the top stays at run 39. Swapping
    the port buffers on the routed top costs a reroute of most of the side
    strips, so the next attempt sizes them before detailed routing. Until
    then ``make mem_slice-repair`` swaps them only with ``STREAM_HOLD=1``.

44. ECO 2 on run 39 with the script of note 42, 6 threads. 384 cells
    added (9 flops, 4 on chain 14 and 5 on chain 15), 1 of 79,464
    instances moved (the resized driver), 899 nets routed to no violation
    in five rounds (73 minutes). The flow's final report gives setup
    -83.6 ps at SS (TNS -324.7 ps) and hold -5.1 ps at FF. The setup
    misses lie on the new read decode into the AXI4-Lite read buffer,
    whose repair had strung up to 13 hold buffers on nets that had no
    parasitics before routing. Its sign-off (6 threads, 75 minutes,
    recorded) passed 28 checks, frozen items, equivalence, bench, DRC and
    LVS among them, and failed slack with setup -84.1 ps at SS on 8 of
    9,867 endpoints (hold +5.6 ps). The scan shift check through all 16
    chains of the ECO's netlist passed (1,250 cycles, 0 mismatches). The ECO
    script now estimates the new nets from their placement before the
    repair. On the same input its ECO step then ends at setup +2.2 ps at
    SS and hold -90.4 ps at FF, with 35 hold buffers and RSZ-0064 (hold
    not repaired within the setup margin). The window between the AXI4-Lite
    inputs' hold and the read buffer's setup is about 100 ps too narrow for
    the new decode, which is two gates deeper than the base's, so hold
    buffers alone cannot close ECO 2. That run was not routed.

45. The top rebuilt from run 39's clock tree with the stream input delay
    cells of ``stream_inputs.tcl`` and the shift-mode input margin of
    ``input_hold.tcl``, in a copy of run 39's build folder, 8 threads. The
    step after the clock tree estimated the top's reference 89.0 ps (SS)
    and 50.5 ps (FF) after the flat mean and swapped all 8,192 stream input
    port buffers for HB4xp67, 8,188 of them still short of 8 ps by the
    estimate (6 minutes, largest move 3.7 um, wire length up 8%). Global
    route had no overflow. Its repair met 48 stream inputs that the new
    cells left short of setup in the top's own timing by faster thresholds
    of those cells, since the step had checked setup only against the flat
    estimate (fixed in commit 3810700, not yet run). Detailed route reached
    no violation in 83 minutes. The final report gave setup +11.2 ps at SS
    and hold -60.9 ps at FF (run 39: +11.8 ps and -72.8 ps). Flat timing of
    that layout gave the stream inputs at least +8.2 ps of hold at FF
    (``st_w_in[8]``; run 39: -27.2 ps, 5,523 inputs below zero) and at least
    +29.0 ps of setup at SS (``st_e_in[522]``), 39.9 ps more hold on
    average than in run 39. The repair on the routed layout (68 minutes)
    gave the reset synchronizer's first stage 61.5 ps of hold uncertainty
    in shift mode, resized or added 167 cells in shift mode and 426 in
    functional mode, and ended at setup +20.3 ps at SS and hold +10.0 ps at
    FF. Its route of 1,399 nets left one M6 short in the west side strip
    after 40 rounds, between the output port net of ``st_w_out[591]`` and a
    spine repeater net of ``seq_rd_row[3]``. ``make mem_slice-route-fix``
    (``flow/common/route_fix.tcl``) routes the nets of such violations
    again alone. Flat timing of the repaired layout (before that fix) meets
    functional mode at SS (setup +27.0 ps, hold +8.4 ps) and FF (hold
    +1.7 ps) and shift mode at SS (hold +4.0 ps, run 39: -7.3 ps), and
    misses hold in shift mode at FF by 15.8 ps on one endpoint,
    ``scan_in[13]`` into the sequencer's first scan flop, which the
    stream inputs had hidden in run 39 and which has the same cause as
    they had. The route fix on this layout was cut off when its machine
    was replaced, before it ended, so whether it clears that short is not
    known, and run 45 has no sign-off.

46. ECO 2 on run 39 with the delay chains of commit 1f5149b, 6 threads.
    The ECO step first put 458 HB4xp67 delay cells on 185 branches into the
    new decode, each from a clk register or an AXI4-Lite input through
    buffers of the base to the first new cell, where no other path passes,
    and then its repair added 20 hold buffers. Before routing it gave setup
    +17.2 ps at SS and hold +6.7 ps at FF. 752 cells were added in all, 9 of
    them flops, 2 of 79,464 instances were resized in place, and 1,448 nets
    were routed again to no violation in 60 minutes. The flow's final report
    then gives setup -60.8 ps at SS (TNS -630.4 ps) and hold -3.4 ps at FF
    (TNS -24.6 ps), so the estimate before routing was 78 ps off, for two
    causes. Each routed HB4xp67 of the chains takes 118 to 141 ps at SS
    against the 115 ps that the script assumed, so the chain of four on
    ``log_row[1]`` of tile 1 leaves that register's path -60.8 ps short. And
    the new loads on old drivers of the decode, whose parasitics stop at
    their old pins, are not seen before routing: the inverter ``_3510_``
    behind ``axi_araddr[3]`` drives 9 pins at 196 ps of slew once routed
    and takes 96.9 ps (35.3 ps in the base), so ``read_buffer[9]``, outside
    the ECO's cone, misses by 59.9 ps. A copy of the ECO step with those
    nets estimated from their placement, and the chains sized at 145 ps,
    still ended at +17.2 ps before routing, so the placement estimate does
    not show the routed wire either. A repair of the routed ECO on its
    extracted parasitics with the base's repair script (shift, then
    functional mode) was tried twice and ended both times with OpenROAD
    crashing (signal 11) on its first setup move, once while removing a
    buffer and once while swapping a threshold, each inside the global
    router's net callbacks, so the script was not kept. Run 46 was not
    signed off.

47. Every level rebuilt by make on a new machine from an empty build folder,
    at commit 6ecabaf: the partitions by ``make mem_seq-final`` (4 threads)
    and ``make mem_tile-final`` (8 threads) side by side, then ``make
    signoff SIGNOFF_THREADS=11``, which found the partitions' final stages
    done, ran the tile's repair again and built the top and every verdict.
    The tile's final report reproduced run 34 (setup +20.99 ps at SS, hold
    -5.67 ps at FF before its repair), and the sequencer gave SIGNOFF PASS
    (29 passed) and the tile SIGNOFF OPEN with 28 passed and only its
    outline goal open, as in runs 37 and 34. The top's own tree stage ran
    through the ORFS target alone, so the stream input delay cells of run
    45 were not sized (fixed in commit 51b14ac: ``make signoff`` now runs
    ``mem_slice-cts``). Its repair on the routed layout gave the new
    minimum input delay of ``input_hold.tcl`` (-57.1 ps) to 79 clk ports
    that reach a partition pin through buffers (``op_data``, ``op_valid``,
    ``scan_in[0]`` to ``scan_in[13]``) and 65.1 ps of hold uncertainty to
    the reset synchronizer's first stage, resized or added 196 cells in
    shift mode and 525 in functional mode (before: setup -2.3 ps at SS,
    hold -72.7 ps at FF; after: +20.2 ps and +10.1 ps), and routed 933 nets
    again to no violation; the route fix found no violation left. The
    top's sign-off (11 threads, 20 minutes) gave SIGNOFF OPEN with 29
    checks passed and only levels open for the tile's goal: setup +18.5
    ps at SS, hold +9.7 ps at FF, in both modes, clock skew 52.8 ps, static
    IR drop 1.10%, DRC clean on 185 of 923 windows, LVS, bench, gate-level
    simulation, equivalence and crossings among the passes. The own core
    skew check passed at SS and FF. Flat timing failed at FF: hold -27.5
    ps in functional mode and -24.9 ps in shift mode, on the stream inputs
    into the tiles, as in run 39, because the delay cells were missing.
    The own checks failed only on the tile's utilization (28.28% against
    46%). Stage times on this machine: tile 27 minutes to its final layout
    (detailed route 17), its repair 11 (11 threads), sequencer 9; the top
    52 minutes from its synthesis through its repair (tree 5.6, global
    route 1.9, detailed route 12.7, final report with the clock balance
    10.2), then 21 minutes of verdicts. From an empty folder, one ``make
    signoff`` therefore takes about 1 h 52 min here (28 + 11 + 52 + 21),
    against the 5 h of finding L8; it has not yet run as one command from a
    clean checkout. This machine does the same stages about three times
    faster than the one of runs 34 to 46.

48. The top of run 47 rebuilt from its tree stage with ``make mem_slice-cts
    FROM=cts``, ``mem_slice-final`` and ``mem_slice-repair`` at commit
    51b14ac, 12 threads, beside CI (69 minutes). The stream step sized
    7,939 port buffers as HB4xp67, 248 as HB3xp67 and 5 as HB2xp67. The
    repair resized or added 172 cells in shift mode and 414 in functional
    mode (after: setup +20.6 ps at SS, hold +10.1 ps at FF), and the route
    fix routed 3 nets again. Flat timing (own script) met every mode and
    corner: func setup +26.9 ps and hold +8.4 ps at SS, hold +1.5 ps at
    FF; shift hold +29.0 ps at SS and +2.8 ps at FF. Core skew passed at
    SS and FF. The top's sign-off gave SIGNOFF FAIL with 28 passed, levels
    open for the tile's goal, and record failed: cell area 2,194.7 um2 and
    wire length 188,300 um against run 39's recorded 1,963.2 um2 and
    176,090 um, since the stream delay cells are larger; the slack figures
    of that run were not read before this record was written. It was not
    recorded with ``--record``. ECO 2 with commit 771c70b on this layout
    (run 49) put 169 buffers between old nets and their new loads, ended
    at setup +20.7 ps and hold +8.3 ps before routing, with 783 cells
    added and 0 of 81,747 instances moved, and routed; its final report
    and sign-off were not read in this session.

50. One ``make signoff SIGNOFF_THREADS=11 SIGNOFF_PARTITION_THREADS=4``
    from a clean checkout of commit 05c754a, with an empty home folder and
    an empty build folder, on a new machine. It started at 17:15; at 20:37
    the last two revision verdicts were still running when the machine was
    shut down, so the run's end and those two verdicts were never read.
    Every level and both revisions were built by the command, and every
    stage repeated runs 47 and 48 exactly.

    ===========================  ========  ==========================================
    Step                         Minutes   Result
    ===========================  ========  ==========================================
    sequencer to GDS (4 thr.)    12        final report setup +30.5 ps
    tile to GDS and repair       39        setup +21.0 ps, hold +1.6 ps (sign-off)
    (11 threads)
    partitions' sign-off         14, 3     mem_tile SIGNOFF OPEN (28 passed, goals),
                                           mem_seq SIGNOFF PASS (29 passed)
    ECO 1 and its views          20        175 cells added, 0 of 78,009 moved,
    (4 threads)                            278 nets routed again
    top views to repaired GDS    75        7,939 HB4xp67 stream delay cells, repair
    (11 threads)                           172 + 414 cells, route fix 3 nets
    own checks, flat timing,     4, 13, 4  utilization-target failed (tile 28.28%),
    skew                                   flat timing and core skew met
    mem_slice sign-off           23        SIGNOFF FAIL: 28 passed, levels open,
                                           record failed against run 39's figures
    ECO 2 (4 threads)            28        783 cells added, 0 of 81,747 moved,
                                           1,313 nets routed again, no violation
    revisions' sign-off          over 23   mem_tile_gather_base read (below);
                                           the top's two not read (cut off)
    ===========================  ========  ==========================================

    The top's sign-off gave setup +20.7 ps at SS and hold +10.1 ps at FF in
    both modes, clock skew 51.7 ps, static IR drop 0.97%, DRC clean on 185
    of 923 windows, LVS, bench, gate-level simulation, equivalence and
    crossings among the passes. Its record check failed because
    runs/signoff.csv held run 39's figures (cell area 1,963.2 um2 against
    2,194.7 now, with the stream delay cells). ``signoff run
    signoff/mem_slice.toml --record`` on the same layout then gave SIGNOFF
    OPEN with 28 passed and only levels open, and its figures are the
    record. ``signoff run signoff/mem_seq.toml --release`` gave SIGNOFF
    PASS. Flat timing (own script): func setup +26.9 ps and hold +8.4 ps
    at SS, hold +1.5 ps at FF; shift hold +29.0 ps at SS and +2.8 ps at FF.
    Core skew: 87.2 ps at SS and 76.7 ps at FF over 13,582 registers.

    ECO 1 gave SIGNOFF OPEN with 29 passed, only the outline goal kept from
    the base open (setup +21.0 ps, hold +1.6 ps, 0 instances moved). The
    top's second sign-off on that tile's views failed LVS, because the
    top's GDS holds the base tile's cells ("mem_tile is not drawn as in its
    library"); from commit c8f6a21 the top's GDS is merged again with the
    revised tile first (run 52). ECO 2 timed its delay chains with each
    chain stacked on its load's pin, then spread them over up to 35 um of
    the south band when it legalized them, and the router gave each stage
    up to 19 fF. Its final report gives setup -428.7 ps at SS
    (``u_errors.u_late.count[3]`` through three HB4xp67 at 466 ps of slew
    into ``u_axi.read_buffer[3]``) and hold +4.8 ps at FF. Runs 51 (ECO 2
    again with commit c47cac7) and 52 (the top on ECO 1's tile with commit
    c8f6a21) were started on run 50's databases and lost with the machine
    before they ended; run 53 repeats both inside a new ``make signoff``.
    Up to the last reading the run had taken 3 h 22 min against the 5
    hours of finding L8.

53. The release run of version 1.0: one ``make signoff SIGNOFF_THREADS=11
    SIGNOFF_PARTITION_THREADS=4`` from a clean checkout of commit 416beb8,
    with an empty home folder and an empty build folder. Every stage of the
    base repeated run 50 figure for figure. From 21:07 the steps took:

    ===========================  ===========  ======================================
    Step                         Ended at     Result
    ===========================  ===========  ======================================
    sequencer to GDS (4 thr.)    21:17        final report setup +30.5 ps
    tile to GDS and repair       21:42        setup +21.0 ps, hold +1.6 ps
    (11 threads)                              (sign-off)
    partitions' sign-off         21:47,       mem_seq SIGNOFF PASS (29 passed),
                                 21:58        mem_tile SIGNOFF OPEN (28 passed,
                                              goals)
    ECO 1 and its views          22:19        175 cells added, 0 of 78,009
    (4 threads)                               moved, 325 nets routed again
    top views to repaired GDS    22:58        7,939 HB4xp67 stream delay cells,
    (11 threads)                              repair and route fix as in run 50
    own checks, flat timing,     23:01,       utilization-target failed (tile
    skew                         23:14,       28.28%), flat timing and core skew
                                 23:20        met
    mem_slice sign-off           23:23        SIGNOFF OPEN, 29 passed, levels
                                              open, record passed
    ECO 2 (4 threads)            00:02        783 cells added, 0 of 81,747
                                              moved, 1,401 nets routed again
    revisions' sign-off          00:10,       see below
                                 00:39,
                                 00:49
    ===========================  ===========  ======================================

    The partitions' verdicts ran while the top was built, and ECO 2 beside
    the top's verdicts; from 23:00 this session's own runs 54 to 56 shared
    the machine, so the steps after 23:00 took longer than they would alone.
    ``signoff run signoff/mem_seq.toml --release`` on the same layout gave
    SIGNOFF PASS (22:41).

    The top's sign-off: setup +20.7 ps at SS and hold +10.1 ps at FF in
    both modes, clock skew 51.7 ps, static IR drop 0.97%, power 288.6 mW
    (274.9 mW of it in the SRAM macros, an estimate on the typical-only SRAM
    model), DRC clean on 185 of 923 windows, and LVS, bench, coverage,
    mutants, gate-level simulation, equivalence, crossings and the record
    among the 29 passes. Own checks: scan shift through all 16 chains (chain
    14 holds 532 flops, chain 15 127), the four-state run, VT share (top 575
    of 21,612 cells SLVT, 2.7%), plain channels and utilization ceilings
    pass, and the tile's utilization target fails at 28.28%. Flat timing:
    func setup +26.9 ps and hold +8.4 ps at SS, hold +1.5 ps at FF; shift
    hold +29.0 ps at SS and +2.8 ps at FF. Core skew 87.2 ps at SS and
    76.7 ps at FF over 13,582 clk registers.

    ECO 1 gave SIGNOFF OPEN with 29 checks passed, only the outline goal
    kept from the base open: setup +21.0 ps, hold +1.6 ps, 0% of instances
    moved, equivalence with the patched RTL and the frozen items among the
    passes. The top's sign-off on this tile's views (flow variant gather_base
    of the top, its GDS merged with the revised tile) gave SIGNOFF FAIL with
    11 checks passed: LVS, DRC, routing, bench and placement passed, and
    every check that reads the partitions' timing views stopped, because
    the revision's views folder held the revised tile's views but not the
    sequencer's. Commit 6311c66 copies them there. ``make signoff`` exited
    with this failure once the last verdict had ended, at 00:49: 3 h 42 min
    in all.

    ECO 2, with commit c47cac7's legalization before each estimate, ended
    before routing at setup +20.7 ps at SS and hold -0.4 ps at FF, as run
    51 had. Routed, its final report gives setup -271.9 ps at SS (TNS
    -1,516.9 ps) and hold +3.5 ps at FF: the chains now stood where the
    estimate saw them, but spread between launch and load, and a delay
    cell drove the long wire (``axi_araddr[9]`` through
    ``uncorr_flag_hold_chain_83_1``, 20.3 fF at 354 ps of slew, into
    ``u_axi.read_buffer[3]``). Its sign-off (ended 00:49) gave SIGNOFF FAIL
    with 27 checks passed: setup -272.5 ps at SS on
    15 of 9,867 endpoints (slack, listed open) and failed electrical on
    slew at 19 pins (worst ``uncorr_flag_cell_183/A``, 597 ps against 320
    ps) and capacitance at one (25.1 fF against 23.0 fF), with the frozen
    items, equivalence with the patched RTL, bench, LVS, routing and IR
    drop among the passes, and the record failed against run 44's figures
    (setup, and cell area 2,250.5 against 1,981.3 um2).

54. ECO 2 again on run 53's repaired top (``make uncorr_flag-eco
    ECO_THREADS=4``), with each hold delay chain kept at its load and only
    legalized there, so that the branch's own driver, a register or a port
    buffer, drives the wire up to the chain. Before routing: setup +20.7 ps
    at SS and hold -0.4 ps at FF, as in run 53; the chains' HB4xp67 stages
    drove 0.5 to 0.7 fF and took 108 to 117 ps each at SS. Routed (1,345
    nets, no violation), the flow's final report gives setup +2.1 ps at SS
    (``axi_araddr[3]`` into ``u_axi.read_buffer[7]``, outside the change)
    and hold -2.1 ps at FF on ``u_axi.read_buffer[14]`` and ``[17]``, also
    outside the change. Timed against the base with the same script, the
    launching clk arrival at FF came 13.2 ps earlier (the clk root net,
    ``partition_clock_root`` to its first feed buffer, 49.5 ps against
    38.9 ps) and the capturing ctl_clk arrival 8.2 ps later (the ctl_clk
    port net, 8.8 fF against 11.2 fF): the ECO route had routed again every
    net with an M2 wire across a new cell, among them the clk root net and
    16 clock leaves of the south band, which no estimate before routing
    sees. Run 54 was not signed off.

55. Run 54's script with a hold repair on old endpoints under the margin
    (four scan inputs at 8.3 to 9.9 ps; none took a buffer). It was stopped
    in its route once run 54's cause was read, because its route still
    moved the clock nets.

56. Both revisions on run 53's base databases with commit 6311c66, in which
    a revision's route keeps the wires of every clock net
    (``sta::find_all_clk_nets``) and routes only the changed nets and the
    other nets that cross a new cell. ECO 2: 14 of the 185 clock nets
    crossed new cells and kept their wires, 1,331 nets were routed with no
    violation, and the flow's final report gives setup +2.0 ps at SS and
    hold +10.0 ps at FF. ECO 1: one of 218 clock nets crossed a new cell,
    324 nets were routed with no violation, setup +21.0 ps at SS and hold
    +1.6 ps at FF, as in run 53.

    Sign-off of run 56's layouts, each run from its own checkout: ECO 2
    (``signoff run signoff/mem_slice_uncorr_flag.toml --record``) passes
    slack (setup +1.2 ps at SS, hold +10.0 ps at FF), electrical, the
    frozen items (0 instances moved), equivalence with the patched RTL,
    bench, LVS, DRC and routing; ECO 1's tile passes 29 checks with only
    the outline goal open; and the top on ECO 1's views, with the
    sequencer's views beside them, passes every check that reads them,
    setup +20.7 ps and hold +10.1 ps, LVS and DRC on its merged GDS among
    them. In each checkout the partitions' own reports had first to be
    copied in for the levels check, as ``make signoff`` keeps them side by
    side. For the top on ECO 1's views, the full run passed 28 checks and failed
    levels and record, since without the sequencer's report its power left
    out the sequencer's 10.5 mW (278.2 against 288.6 mW recorded); run again
    with ``--only levels,power,record`` and the report in place, power
    (288.7 mW) and record passed, and levels stayed open for the tile's
    goal. ECO 2's ``--record`` run, with the partitions' reports in place,
    gave SIGNOFF OPEN with 29 checks passed and only levels open, and its
    figures are the revision's record (power 288.6 mW, cell area 2,250.5
    um2, setup +1.2 ps, hold +10.0 ps). The project's scan shift check on ECO 2's
    layout passed through all 16 chains (chain 14 with 536 flops, chain 15
    with 132).

Runs 1, 2, 7, 8, 12 and 13 have no record of their own. Their reports are
``placed_*.rpt`` in each level's build folder, made by ``make LEVEL-place``.

``seq_budgets.rst`` has no run of its own. It times the flat tops of runs 24
and 28 again through every sequencer pin, which set the sequencer's port
budgets of finding L6.
