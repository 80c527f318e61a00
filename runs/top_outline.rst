============================================
Top on the 54% slice: budgets, clock, supply
============================================

The slice of the 54% floorplan (record "Slice floorplan at 54% at
start") is 138.24 um wide, so the top became 347.328 x 596.160 um
(207,065 um²) with the spine, the band, the row channels and the pin order
unchanged. The routed top of that outline then gave the project's own port
budget check its first run, and the runs below took the two levels' budgets,
the top's clock, its drain buses and its supply to the figures of the
release. Each run was built with 8 threads from the committed flow of the
commit given, and judged by ``signoff run --only`` on the checks named.

1 Slice budgets in eight placements
===================================

The first routed top of the new outline (commit cb96343) passed sign-off's
slack, electrical and clock checks, and ``make port-budgets`` failed 31 of
288 groups and placements::

  MISS func setup u_slice_7 drain_out output: u_slice_7/drain_line[5] at 307.4 ps from the reference, limit >= 365.0 ps, margin -57.6 ps
  MISS func setup u_slice_2 broadcast input: ... margin -4.8 ps
  MISS shift setup u_slice_2 scan_in input: ... margin -456.5 ps
  FAIL port budgets: 31 misses and 0 problems in 288 groups and placements

The trunk clocks each row about 60 ps after the one below it, from 416 ps
at row 0 to 613 ps at row 3 at SS, against about 507 ps for the band. The
northern rows' outputs therefore reach the band with less than the 550 ps
budget leaves them, row 0's outputs change before the band's hold window
closes, and in shift mode the top's own 3 ns scan budget and the spine
exceed the slice's 3 ns. The slice's budgets were set by port group
(commits 7097e15, bb2aef5): 630 ps for the drain outputs, 600 ps for the
credit returns, 580 ps for the status outputs, 600 ps for the broadcast
line and data inputs and for scan data out, 580 ps for scan data in, and
3.8 ns for scan data in shift mode. Row 0's slices take their clock through
a chain of delay buffers added after the band is balanced (commits 9dbcb6a
and b6855b7), which the sign-off ECO's band balance leaves out. The slice's
drain, credit and status outputs keep a minimum of -30 ps, which their
registers meet with about 45 ps to spare at FF.

2 Drain buses and supply
========================

The drain route stage of the record "Top bus plan: drain buses routed as a
stage" was merged for the first routed top with the new budgets (commit
97e1778), and the corridors moved with the 138.24 um slices. The bus plan
check went from 4 to 14 of 15 on that layout. Routing the drain buses 2 um
inside their corridors kept drains 1 and 2 inside them. The stage was taken
out again for the release (commit 1f672dc), for the faults that its own
record lists.

Sign-off's IR run on the same outline read 3.65% on VDD and 3.93% on VSS at
the slices. M8 straps of the top's own at 3.2 um per rail over every slice
(commit f5551fc) give each slice strap a stack every 3.2 um instead of
every 12.5 um, and the run read 1.72% at worst, as the record "Top supply
straps over the slices" gives.

3 Results
=========

The table below gives the runs in order.

========== ======= =================== =========== =========== ========= ========= ============
Run        Commit  Change              Setup (ps)  Hold (ps)   Budget    Bus plan  IR, slices
                                                               misses
========== ======= =================== =========== =========== ========= ========= ============
s3         cb96343 new outline         +9.8        +2.0        31        4 of 15   3.65 / 3.93%
s5         7097e15 budgets by group,   +11.0       +7.7        1         -         -
                   row 0 delay of 3
s7         afa8d9b drain route stage   +3.2        +4.4        11        14 of 15  -
s8         b6855b7 slice straps, row 0 -16.6       -0.8        5         12 of 15  -
                   delay of 4
s9         438e3e4 slice outputs -30   -           -           -         13 of 15  -
                   ps, third ECO round
s11        152fe9b BUFx8 drain         -34.3       +4.7        -         9 of 15   -
                   repeaters
s12        bafd2cd band balance with   -34.3       +4.7        10        9 of 15   -
                   row 0 again
release    71a72fc drain stage out,    -70.8       +7.6        1         3 of 15   1.65 / 1.73%
                   channel taps
========== ======= =================== =========== =========== ========= ========= ============

On the layout of s12 the setup miss was one path family at drain 3's
station::

  fail setup/func/SS: -0.034324 ns (at least 0), u_slice_3/drain_valid to u_drain_3.ready_q$_DFF_P_/D; 4 of 26599 endpoints miss, by 0.08566 ns in all

The valid of slice 3 leaves the slice 517 ps after the clock edge, crosses
three row channels and the band in its held repeater chain (357 ps with
BUFx8, 375 ps with BUFx4, so the wire and not the drive sets it) and the
station's accept logic, and reaches ``ready_q`` 34 ps late. The station
cannot take a later clock, because its data outputs to the drain 3 ports
have 13 ps of room, and the band already arrives 17 ps after the slices'
mean. The port budget check moves by tens of picoseconds from one layout to
the next, because the top's repair times each slice by its Liberty view and
not by its budgets, so the spine paths end anywhere within the slices' real
slack.

Without the drain route stage, the release layout's miss moved to the
outputs of the same station (-70.8 ps), whose registers the placer puts
above the band, and the budget check fell to one miss by 0.9 ps. The
release record gives the whole runs.

4 Not checked
=============

The runs s3 to s12 used sign-off's slack, electrical and clock checks, and
some of them its IR check, and none of them its DRC, LVS or placement
checks. The release record gives the whole runs on the release layout.
