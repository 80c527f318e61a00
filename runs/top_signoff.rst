==========================================
Top layout closure and sign-off ECO rounds
==========================================

The fourth top layout stopped in detailed routing with 46 markers at the
foot of the spine. The runs below took the top from there to a routed
layout that meets sign-off's slack, electrical and clock checks. Each run
starts from the committed flow of the commit given.

1 Room at the foot of the spine
===============================

After repair the band held about 7,700 um² of cells, 5,400 of them hold
buffers (every receive bit, the scan neighbours and the row 0 drain
outputs), so its rows were 55 to 70% full over the whole width. The
crowded area lay at the west edge of the S0 region, where the ingress
outputs of rx0 to rx3 enter the 13.5 um high region and the drain lines of
rows 1 to 3 and slice 0 turn into the band. A band of 47.52 um and an S0
region of 19 um (commit 574955f) gave this.

======================= ============ ============
Item                    Run 4        Run 5
======================= ============ ============
south band (um)         41.04        47.52
S0 region height (um)   13.5         19
die (um)                385 x 590    385 x 596
tightest area           134%         114%
router markers          46           0
flow's setup after ECO  not reached  +7.3 ps
======================= ============ ============

Sign-off on run 5 (``--only slack,electrical,clocks``) passed the
electrical (13 items) and clock (16 items) checks and failed one slack
item::

  fail setup/func/SS: -0.034661 ns (at least 0), u_slice_7/drain_data[102] to u_drain_7.entry_q[1][102]$_DFF_P_/D; 5 of 26599 endpoints miss, by 0.08784 ns in all

Run 6 put every netlist cell but the S0 registers into a region over the
band, because the placer had pulled drain station entries and
configuration registers up to 300 um into the spine. Global routing then
failed at the foot of the spine (960% at the slice 0 corner, 5,787 nets
against 5,201 tracks across the edge of the row 0 spine), so the region
was dropped. The cells that the placer lifts into the spine are what lets
the spine foot route.

2 Sign-off's extraction
=======================

The flow's own timing put the failing path at +19.3 ps. Read with
sign-off's parasitics, the same timer gives sign-off's -35.4 ps. The
difference is on the spine clock trunk, whose first stage takes 106.8 ps
with the flow's extraction and 133.6 ps with sign-off's, at equal totals
of resistance and capacitance (the tool layer's notes give the detail).
Giving the flow's extraction the platform's via resistances (commit
5de85d0) changed the trunk by less than 1%.

The top's layout therefore ends with two ECO rounds on the parasitics of
``signoff run --only parasitics`` (commit 69a9b5c). The first measures the
band clock against the slices again and finds the slices 14.3 ps late, so
it adds one balance buffer (25.1 ps). It then finds drain 7's slice inputs
still 10.3 ps short with 90.1 ps to spare on its outputs, and delays that
station's clock by one buffer. The second round repairs what still misses.

====================================== ============ ============ ============
Sign-off, func                          Run 5        Round 1      Round 2
====================================== ============ ============ ============
setup at SS (ps)                        -34.7        -1.1         +11.5
failing endpoints                       5            2            0
hold at FF (ps)                         +4.7         +4.7         +4.7
electrical                              13 of 13     13 of 13     13 of 13
====================================== ============ ============ ============

After round 1 the worst path was the ``drain4_ready`` input into the skid
register of drain 4, whose port budget moved with the mean arrival of the
port registers, which the skewed drain 7 entries had raised. Round 2
resized nine cells and added 19 hold buffers.

3 Bus plan
==========

The bus plan check on the layout after round 2 passes 3 of 15 buses (4 of
15 on the third layout). The broadcast, configuration, credit, error and
scan buses each leave 10 to 73 wires over slices outside their layers and
corridors, drain 6 ends partly in the spine, and drains 1 to 3 and 5 to 7
leave their corridors. Corridor keep-outs, layer rules for the drain nets
and the band region of run 6 have each been tried, and the miss stays in
the pending list with its figure.

4 First whole sign-off of the top
=================================

The first whole run of ``signoff run signoff/age_top.toml`` took 42 minutes
on the layout after the two ECO rounds (commit 5c7de95). It passed 25
checks, slack, clocks, electrical, routing and LVS among them, and failed
four::

  ERROR rtl: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
  fail synth/test=workload: fails from seed3: %Error: age_slice.sv:315: Assertion failed in age_tb.dut.u_u_slice_1
  fail drop/VDD: 50.195 % (at most 2), 351 mV at clkbuf_leaf_3__10125_ (115.182, 2.97)
  fail drop/VSS: 4.0264 % (at most 2), 28.2 mV at u_slice_3 (83.268, 527.04)
  fail rule/M6.W.2: 1082 of 'Max. vertical width of M6 : 640nm' at (159.78, 35.33) in age_top
  fail rule/V7.M7.EN.1: 204 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Each has its own cause, and each was taken back to the source:

* The drain station's two entries were one array written on two gated
  clocks, which Yosys keeps as a memory ("write clock 1 is incompatible
  with other clocks"). Each entry is now a register of its own (commit
  a1f22ac).
* From the third random start, the reset synchronizers held the slice's
  reset low for one edge before the real reset arrived, which armed the
  slice's LOAD assertion on a state that was not yet cleared. The
  assertions now arm after eight edges in reset (commit 21041f8), and
  synthesis drops the counter, so the slice netlist is unchanged.
* The band's VDD had no via stack from M5 to M8, because each VDD M8
  strap covered or touched an M6 strap, so its cells hung on the rails and
  M5 straps of the band: the band's mean VDD was 0.381 V against 0.69 V
  under the slices. VSS, whose M8 straps happened to clear the M6 straps,
  kept 264 stacks there.
* The same stacks were 20 or 21 cuts tall, so their M6 pads were 1.6 um
  across, over the 0.64 um that M6 allows, and the V6 and V7 arrays did
  not match in length.

The mesh was changed as section 8 of the specification now describes
(commit f632b45): M6 straps midway between the M8 straps, M9 straps of
2 um every 6.25 um per rail, and stacks of at most seven rows.

5 Second whole sign-off of the top
==================================

With the RTL of commit 21041f8, the reworked mesh and the two ECO rounds
(whose first round found the band 29 ps later than the slices and added
nothing), the slice's whole sign-off passed again on commit f632b45, and
the top's whole run on commit e75d7ef took 31 minutes. It passed 28
checks and failed one::

  PASS  gatesim      24 of 24 items passed, 266 s
  PASS  rtl          6 of 6 items passed, 268 s
  PASS  slack        36 of 36 items passed, 253 s
  FAIL  ir           0 of 2 items passed, 579 s
        fail drop/VDD: 3.1759 % (at most 2), 22.2 mV at u_slice_0 (83.076, 112.32)
        fail drop/VSS: 3.5794 % (at most 2), 25.1 mV at u_slice_3 (83.268, 527.04)
  PASS  mutants      2 of 2 items passed, 1228 s
  PASS  drc          3 of 3 items passed, 1840 s
        note: the deck ran on 468 of the die's 2340 windows; --seed draws others
  SIGNOFF FAIL age_top (not signed off): 28 passed; failed: ir

The band's VDD now drops 0.9% at most. The worst figures lie at each
slice's centre, because the IR check draws a slice's 32.5 mW at one node of
each of its 0.12 um M5 supply straps, on the slice's centre row. Its
current file shows about 1.1 mA on each strap between that node and the
M8 stack 4 um above it (at x = 72.3, 77.7 and 83.1 um in slice 0), so most
of the 22 mV lies in those few microns of the slice's own straps, over
which the slice's cells really draw their current along the whole strap.
The item stands in the pending list with a reason that starts with
``tool:``, and ``make ir-cells`` reads the same run's voltages at the top's
own cells instead. Run again with ``--only ir`` on the same layout, the
sign-off command reports both items as open under those rows.

============================== ============== ==============
Figure, e75d7ef                VDD            VSS
============================== ============== ==============
sign-off, at the slices        3.18%          3.58%
top's own cells (ir-cells)     0.90%          1.97%
first whole run, worst         50.2%          4.03%
============================== ============== ==============

The VSS figure at the top's cells leaves 0.03% of margin. Its worst point
lies in the band, which has a VDD bump row at y = 25 um but no VSS row, so
the band's ground current climbs to the row at y = 50 um.

The other figures of the run are setup +25.7 ps and hold +6.3 ps over both
modes and all corners, 21,227 synthesized top cells, 317 mW at TT with
each slice at the 32.5 mW of its own run, and 28 of 30 mutants caught (19
of 20 in control logic). Flat timing on the parasitics of both sign-off
runs gives setup +15.8 ps at SS and hold +6.3 ps at FF in the functional
mode, and the bus plan check passes 4 of 15 buses.

6 Bump rows
===========

The VSS bumps were then put in the same rows as the VDD bumps, 25 um apart
along each row, so that the band has a bump row of each rail at y = 25 um.
On the same layout, ``signoff run --only power,ir`` gave the figures below
(feed points of commit b49fa94).

============================== ============== ==============
Figure, layout of e75d7ef      VSS before     VSS after
============================== ============== ==============
sign-off, at the slices        3.58%          3.38%
top's own cells (ir-cells)     1.97%          1.39%
============================== ============== ==============

VDD is unchanged at 3.18% and 0.90%.
