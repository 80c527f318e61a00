====
Runs
====

The table below lists the runs that decided something, with a record of
each beside this file. Timing is sign-off's, in the functional mode, with
setup at SS and hold at FF. Overflow is the global router's, and the DRC
count is the detailed router's. Area is the standard cell area with taps,
without fill, and the utilization of the core.

======================== ======= ===== ==================== ======== ======== ========= ============================ === ================
Run                      Commit  Level Stage reached        WNS (ps) TNS (ps) Hold (ps) Overflow                     DRC Area
======================== ======= ===== ==================== ======== ======== ========= ============================ === ================
slice_route_channels (1) 404a7a7 slice global route, failed -        -        -         35% of the die, 15,027 edges -   4,680 um2, 60.2%
slice_route_first (3)    0d2c5e7 slice views                -42.2    -282     +8.6      none                         0   4,945 um2, 52.9%
slice_route_first (4)    236b784 slice views                -43.8    -235     +6.9      none                         0   4,963 um2, 52.9%
slice_route_first (7)    0caa9aa slice views                -19.5    -1,669   +7.6      none                         0   4,824 um2, 52.2%
top_route_first (1)      -       top   fill                 -        -        -         1 gcell edge                 0   -
top_route_first (2)      e8d692b top   ECO, assembled GDS   -70.9    -527     +6.2      none                         0   7,310 um2, 76.1%
top_route_first (3)      8cda74f top   ECO, assembled GDS   -44.5    -192     +5.6      none                         0   7,103 um2, 76.0%
top_close (3)            06e5544 top   sign-off slack       -18.8    -37      +5.6      none                         0   7,103 um2, 76.0%
top_close (4)            7a1aab3 top   detail route, failed -        -        -         none                         46  7,421 um2, 76.2%
slice_signoff (1)        177b8c8 slice whole sign-off       +11.9    0        +9.0      none                         0   -, 51.8%
slice_signoff (3)        d8e8fe4 slice SIGNOFF PASS         +11.9    0        +9.0      none                         0   -, 51.8%
top_signoff (5)          574955f top   sign-off slack       -34.7    -88      +4.7      none                         0   7,712 um2, 75.4%
top_signoff (6)          -       top   global route, failed -        -        -         960% at the slice 0 corner   -   -
top_signoff (ECO 2)      69a9b5c top   sign-off slack       +11.5    0        +4.7      none                         0   -
slice_signoff (4)        69a9b5c slice SIGNOFF PASS         +11.9    0        +9.0      none                         0   -, 51.8%
top_signoff (whole 1)    5c7de95 top   whole sign-off, FAIL -        -        -         none                         0   -
slice_signoff (5)        f632b45 slice SIGNOFF PASS         +11.9    0        +9.0      none                         0   -, 51.8%
top_signoff (whole 2)    e75d7ef top   whole sign-off, FAIL +25.7    0        +6.3      none                         0   7,226 um2, -
top_bus_plan (before)    cfa12e1 top   fill                 -        -        -         none                         0   7,378 um2, 75.3%
top_bus_plan (after)     5a193a4 top   fill                 -        -        -         none                         0   6,715 um2, 75.0%
slice_floorplan (A)      cb96343 slice sign-off slack       +18.1    0        +8.5      none                         0   4,840 um2, 54.0%
top_outline (s3)         cb96343 top   sign-off slack       +9.8     0        +2.0      none                         0   -
top_outline (s5)         7097e15 top   sign-off slack       +11.0    0        +7.7      none                         0   -
top_outline (s7)         afa8d9b top   sign-off slack       +3.2     0        +4.4      none                         0   -
top_ir_grid (after)      9f9a2c9 top   sign-off IR, slack   +11.2    0        +4.1      none                         0   -
top_outline (s8)         b6855b7 top   sign-off slack       -16.6    -63      -0.8      none                         0   -
top_outline (s12)        bafd2cd top   sign-off slack       -34.3    -86      +4.7      none                         0   -
release (slice)          71a72fc slice SIGNOFF PASS         +11.7    0        +10.0     none                         0   4,654 um2, 54.0%
release (top)            71a72fc top   SIGNOFF OPEN         -70.8    -269     +7.6      none                         0   6,976 um2, 73.8%
drain_relays (1)         ee2f36c top   ECO, failed at 3rd   -65.0    -177     +7.5      congested at the relay       13  7,663 um2, 74.1%
drain_relays (2)         -       top   global route, failed -        -        -         5,467 tracks, GRT-0116       -   -
drain_relays (3)         a663046 top   GDS, sign-off slack  -81.9    -105     +3.6      none beyond adjustment       0   7,860 um2, 74.3%
drain_relays (4)         -       top   clock tree, stopped  -492.8   -        -         -                            -   -
drain_relays (5)         -       top   global route, failed -448.8   -        -         -                            -   -
drain_relays (6)         -       top   detailed route, stop -34.5    -78      +1.2      none beyond adjustment       8   7,653 um2, 74.0%
release_1_1 (slice)      a663046 slice SIGNOFF PASS         +11.7    0        +10.0     none                         0   4,654 um2, 54.0%
release_1_1 (top)        a663046 top   SIGNOFF FAIL         -82.5    -103     +3.6      none                         0   7,874 um2, 74.3%
drain_ready (1)          ccd9f72 top   global route, stop   -529.1   -40,839  +6.9      7,681 tracks                 -   8,328 um2, 74.4%
drain_ready (2)          8c101b4 top   sign-off slack, IR   +11.4    0        +4.6      1,936 tracks                 0   7,752 um2, 74.2%
drain_ready (3)          ad70a72 top   global route, stop   -391.1   -13,395  +3.1      372 tracks                   -   -
drain_ready (4)          b8cd6ec top   global route, failed -        -        -         1,503 tracks                 -   -
drain_ready (5)          f57956e top   sign-off, no DRC     +0.2     0        +2.2      1,369 tracks                 0   7,367 um2, 74.0%
release_1_1 (slice, 2nd) aefa25f slice SIGNOFF PASS         +11.7    0        +10.0     none                         0   4,654 um2, 54.0%
release_1_1 (top, 2nd)   aefa25f top   SIGNOFF PASS         +0.2     0        +2.2      1,369 tracks                 0   7,367 um2, 74.0%
budget_views (2)         8741259 top   sign-off ECO 3       -142.5   -4,115   +3.4      1,237 tracks, no marker      0   7,575 um2, 74.0%
budget_views (3)         d749936 top   sign-off slack       +13.6    0        +5.6      1,485 tracks, no marker      0   7,907 um2, 74.2%
drain_corridors (5)      -       top   fill                 +18.7    -        -         -                            0   -
drain_corridors (6)      -       top   sign-off ECO 3       -50.7    -99      +1.3      -                            0   7,861 um2, 74.1%
drain_corridors (10)     -       top   sign-off ECO 1       -426.6   -5,432   +2.5      -                            0   -
drain_corridors (12)     5ae7722 top   sign-off, no DRC     +10.3    0        +1.3      -                            0   7,596 um2, 74.1%
drain_corridors (14)     f015f15 top   sign-off slack       -1.6     -3       +5.3      -                            0   -
drain_corridors (16)     6fe0b2c top   sign-off, electrical +18.0    0        +3.5      -                            0   -
drain_corridors (17)     d4c7ce2 top   sign-off, electrical +11.9    0        +1.9      107 gcell edges              0   7,564 um2, 74.1%
release_1_2 (slice)      eec9a85 slice SIGNOFF PASS         +11.7    0        +10.0     none                         0   4,654 um2, 54.0%
release_1_2 (top)        eec9a85 top   SIGNOFF FAIL, record +11.9    0        +1.9      107 gcell edges              0   7,564 um2, 74.1%
release_1_2 (slice, 2nd) c4a0633 slice SIGNOFF PASS         +11.7    0        +10.0     none                         0   4,654 um2, 54.0%
release_1_2 (top, 2nd)   c4a0633 top   SIGNOFF PASS         +11.9    0        +1.9      107 gcell edges              0   7,564 um2, 74.1%
======================== ======= ===== ==================== ======== ======== ========= ============================ === ================

The RTL was frozen at commit d8e8fe4. The top's first whole sign-off asked
for two later changes (commits a1f22ac and 21041f8, listed in the README),
and the runs from slice_signoff (5) on use the RTL of commit 21041f8. The
release uses that of commit 26394eb, which adds two assertions.
Coverage of both levels runs in CI from commit cd635ba.

The row drain_relays (1) gives the flow's own timing after its routed ECO
(no sign-off run was made on that layout) and the 13 shorts that the
third sign-off ECO round left; its record gives each stage. Rows
drain_relays (2) to (6) were made from uncommitted variants of the flow,
which their record describes, and only (3) was committed. Row (3) gives
sign-off's slack check on that layout, (4) and (5) the flow's worst setup
after the clock tree, and (6) the flow's figures at global route with the
markers left when the detailed route was stopped.

Row budget_views (2) gives the flow's own figures after its last sign-off
ECO round, with the slices timed by their budget views, since no sign-off
run was made on it. Row (3) gives sign-off's slack check on its final
layout, with the slices' real views.

Rows drain_ready (1) and (3) give the flow's own figures at global route,
where those layouts were stopped, and (4) failed there in hold repair.
Rows (2) and (5) give sign-off's figures from partial runs of its layout
checks (run record "Top layouts with the drain ready change").

Rows drain_corridors (5), (6) and (10) give the flow's own figures: (5)
after the detailed route, (6) and (10) after the sign-off ECO round named,
timed on sign-off's parasitics. They were made from uncommitted states of
the flow, which their record describes. Rows (12) and (14) are committed
flows with ``TOP_DRAIN_CORRIDORS=1``, with sign-off's figures from partial
runs of its layout checks, whose electrical check failed on both (run
record "Top bus plan: drain corridor regions"). Rows (16) and (17) give
sign-off's parasitics, slack and electrical checks on the layouts of those
commits with the switch on; (16) failed the first two on three nets and
four pins, and (17) passed all three.

The hold buffers on the final layouts, counted by name, are listed below.

=================================== ============ ===============================
Layout                              Hold buffers Added by the stages
=================================== ============ ===============================
release 1.1 (aefa25f)               6,184        clock tree 3,064, routes 159,
                                                 ECO 285, sign-off ECO rounds 243
drain_corridors (14)                5,566        -
drain_corridors (16)                5,159        clock tree 2,350, routes 2,688,
                                                 ECO 113
drain_corridors (17)                5,782        clock tree 2,890, routes 2,628,
                                                 ECO 251
=================================== ============ ===============================

