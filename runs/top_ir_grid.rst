=================================
Top supply straps over the slices
=================================

Sign-off's IR run failed both rails at the slices of the routed top of the
138.24 um slice outline. Most of the drop lay on the slices' own M5 straps,
between the point where the run draws a slice's current and the nearest
via stack from the top's M8 mesh. M8 straps at about a quarter of the
die's pitch over each slice brought both rails under 2.0% at little cost in
routing tracks. The layout that carried them, however, failed sign-off's
port skew and slew checks after its ECO rounds, which the layout without
them passes, so the grid was left as it was.

Both layouts were built by the flow of commit 9f9a2c9, the second with the
change of section 2, from the same netlist and slice views, with two
sign-off ECO rounds each, and judged with
``signoff run signoff/age_top.toml --only power,ir`` and
``--only slack,electrical,clocks``.

1 Cause
=======

The IR run on the unchanged layout reported::

  fail drop/VDD: 3.6527 % (at most 2), 25.6 mV at u_slice_4 (272.46, 112.32)
  fail drop/VSS: 3.932 % (at most 2), 27.5 mV at u_slice_3 (75.06, 527.04)

The IR check draws each slice's 32.5 mW at one node of each of its M5
supply straps, on the slice's centre row. A slice has 25 straps of each
rail, so each strap carries 1.8 to 2.0 mA from that node, on 0.12 um of M5
at 3.86 ohm per um. The top's M8 straps of each rail stand 12.5 um apart,
so the nearest stack was 1.8 to 4.1 um away, depending on the slice row.
At ``u_slice_0`` the current file shows 1.275 mA on the 4.03 um up to the
stack above and 0.663 mA on the 8.16 um down to the stack below, so 19.8 mV
of the 25.6 mV lies in the slice strap. The rest is the stack itself and
the mesh. ``make ir-levels`` on the same run read 1.38% on VDD and 1.89% on
VSS at the stacks.

2 Change and expected gain
==========================

The drop at the node was modelled as the mesh share at the landing plus the
strap current times two parallel paths, each of the strap length to a stack
at 3.86 ohm per um and the stack's own resistance. The split of the current
between the two stacks in the unchanged run gives about 2.95 ohm for a
stack of seven cuts on V5, V6 and V7. With the mesh share of each slice
taken from the same run, the model gives that run's figures within 0.1%.
The table below gives its worst slice for several pitches of the M8 straps
of one rail over the slices, with the centre row between two straps.

================= ============ ============ =======================
Pitch per rail    VDD          VSS          Stacks per slice strap
================= ============ ============ =======================
12.5 um (now)     3.63%        4.01%        10 or 11
6.25 um           2.25%        2.66%        20
4.2 um            1.85%        2.26%        30
3.2 um            1.65%        2.07%        40
2.6 um            1.52%        1.95%        49
================= ============ ============ =======================

At 3.2 um the strap between the node and the nearer stack (0.65 um, 2.5
ohm) is already less than the stack itself, so a finer pitch gains under
0.1% for each further step. The VSS mesh share, 5.9 to 7.7 mV at the
landings, is the larger part of what remains. The change was expected to
bring VDD to about 1.65% and VSS to between 1.8% and 2.1%, under 2.0% only
if the denser M8 over the slices also lowered the VSS mesh share.

The slice grid of the power grid script was given M8 straps of 0.96 um at
3.2 um per rail, 40 of each rail over each slice, offset 1.6 um from the
slice's lower edge so that the VDD strap lay 0.8 um below the centre row
and the VSS strap 0.8 um above it, with M8 to M9 vias at the die's cut
pitch of 0.114 um. The kit's spacing table asks 1.0 um between M8 wires of
1.0 um or more and 0.5 um between wires of 0.5 um or more over this
length, hence the width of 0.96 um with 0.64 um between straps. The slice
grid's halo of 1.08 um made its straps cut the core's M8 straps in every
row channel, so the halo was set to 0. The counts of M5 to M8 stacks in
the grid database are given below.

============================== ============= =============
Place, VDD / VSS               Before        After
============================== ============= =============
over the slices                2,050 / 2,050 8,000 / 8,000
south band                     320 / 240     320 / 240
spine and outer edges          704 / 618     702 / 618
row channels                   128 / 64      64 / 64
============================== ============= =============

The south band kept every stack, because its M6 cross straps and M8
straps were not touched. The row channel between rows 1 and 2 lost its VDD
stacks, because the core's VDD strap there lies 0.42 um above the slice
edge and was cut with the slices' straps, and its cells then reached VDD
through the channel's M6 cross strap. The strip between the east slices
and the die edge kept no VDD M8 strap.

3 Result
========

The IR run on the new layout reported::

  pass drop/VDD: 1.6376 % (at most 2), 11.5 mV at u_slice_1 (74.868, 250.56)
  pass drop/VSS: 1.7181 % (at most 2), 12 mV at u_slice_1 (75.06, 250.56)

At ``u_slice_0`` the strap then carried 1.179 mA over 0.72 um to the nearer
VDD stack, 3.3 mV in place of 19.8 mV. The VSS mesh share at the landings
fell to 3.5 to 5.2 mV, which put VSS about 0.3% below the expected figure.
The table below gives both runs.

=========================================== ============== ==============
Figure                                      Before         After
=========================================== ============== ==============
sign-off at the slices, VDD                 3.65%          1.64%
sign-off at the slices, VSS                 3.93%          1.72%
top's own cells (ir-cells), VDD             0.87%          0.85%
top's own cells (ir-cells), VSS             1.41%          1.41%
at the stacks (ir-levels), VDD              1.38%          1.19%
at the stacks (ir-levels), VSS              1.89%          1.38%
stacks per slice and rail                   250 or 275     1,000
total power at TT (mW)                      315.4          315.6
=========================================== ============== ==============

The stacks cost the router little, because the top routes over the slices
only in the drain corridors and turns. The figures below are the global
router's for the whole die and the detailed router's.

============================================= ============== ==============
Global and detailed route                     Before         After
============================================= ============== ==============
M6 tracks, before derating                    1,715,023      1,708,922
M6 tracks, after derating                     1,156,058      1,152,482
M7 tracks, before derating                    2,629,417      2,618,037
M7 tracks, after derating                     1,774,887      1,769,143
edges over capacity, first route (tracks)     958 (1,095)    963 (1,072)
edges over capacity, after repair (tracks)    1,017 (1,068)  1,008 (1,046)
tightest area                                 112%           109%
M6 and M7 use                                 23.2%, 28.5%   22.6%, 28.5%
wire length (um)                              1,773,060      1,748,519
detailed router markers, route and each ECO   0              0
============================================= ============== ==============

Every gcell edge over its adjusted capacity still had free tracks. The
derated M6 and M7 capacity fell by 0.3% of the die's, and overflow and the
tightest area moved within the spread between runs. Sign-off's routing
check passed on the new layout (6 of 6 items). Timing is given below.

============================================= ============== ==============
Timing and cells                              Before         After
============================================= ============== ==============
flow, setup at global route (ps)              -22.4          -69.5
flow, setup after ECO round 1 (ps)            +12.2          -60.9
sign-off setup, all modes and corners (ps)    +9.8           +11.2
sign-off hold, all modes and corners (ps)     +2.0           +4.1
sign-off electrical                           13 of 13       11 of 13
sign-off clocks                               16 of 16       14 of 16
hold buffers, ECO round 1 / round 2           154 / 10       482 / 27
cell area after ECO round 2 (um2)             7,178.7        7,289.1
============================================= ============== ==============

The new layout failed these items::

  fail slew/func/SS: 1 pins over; worst hold140915/Y 0.3476 ns (at most 0.32)
  fail port_skew/func/SS/clk: 0.064732 ns (at most 0.04715), u_drain_3.read_q$_DFF_P_/CLK at 0.6027, mean 0.538; 287 of 3335 port registers over
  fail port_skew/func/TT/clk: 0.047811 ns (at most 0.04715), u_drain_3.read_q$_DFF_P_/CLK at 0.4513, mean 0.4035; 4 of 3335 port registers over

4 Why the grid was not kept
===========================

The new layout was placed and clocked differently. Its tree reached the
slices 39.6 ps later than before and the south band 15.4 ps later, so the
slices launched only 2.2 ps ahead of the band registers instead of 26.5 ps.
At the first sign-off ECO round the drain 3 station's slice inputs missed
by 23.0 ps (36.1 ps to spare before), and the round delayed its clock by
two buffers (about 50 ps), which put its registers 64.7 ps from the mean of
the port registers at SS, against the 47.15 ps (5% of the period) that the
port budgets allow. The slew miss is a hold buffer (``HB1xp67``) of the
same round, which drives ``drain5_data[104]`` in the band. The drain nets
at the slice pins are not longer in any consistent way (3,833 um after
against 3,002 um before for slice 3, and 5,512 against 7,043 um for slice
2), so the loss is taken to come from the new placement and tree rather
than from the tracks that the stacks take, but that is not shown.

The grid itself meets its purpose, but the routed top that carries it fails
two checks that the unchanged top passes, so the power grid script and its
settings are as before. The drain station skew of the first sign-off ECO
round is bounded only by the slack that the station's paths to the slices
and to its ports can give up, not by the 5% window of the port registers,
and that weakness stands whatever the grid. Once the skew is bounded by
that window, the same grid settings can be taken through the flow again.

5 Open and unchecked
====================

* This build had no sign-off run of the slice, whose power the top's IR
  run takes by default, so a first run drew nothing in the slices. Both IR
  runs above set ``power.macro_mw`` of ``age_slice`` to 32.495 mW, the
  figure of the slice's last own sign-off run (157.248 um outline), in a
  working copy of the configuration.
* The SRAMs count at their estimated 3 mW, so every IR figure here is an
  estimate.
* ``make ir-levels`` read the slice's own drop (0.24% and 0.28%) from that
  same older run.
* Both runs used the bump feed points of the 347.328 um die, which drop
  108 points of each rail east of it. They were not committed.
* The kit's DRC deck was not run on the new M8 straps and their V7 and V8
  arrays.
* The unchanged layout's sign-off routing check was not run.

6 Taken into the flow
=====================

The two faults that kept the grid out lay in the sign-off ECO rounds and
not in the grid, so the grid was taken into the flow (commit f5551fc)
together with their fixes. The ECO now repairs slew after its hold repair
(commit 9dbcb6a), and a drain station's clock skew stays inside the port
skew window of 5% of the period less 10 ps (commit 3cbbb9b). On the routed
top of the release flow, sign-off's IR run passes both rails at the slices
with the slices' own power drawn, as the release record gives, and the two
IR rows left the pending list (commit c250804).
