===============================
Top clock tree and first routes
===============================

The top was taken from placement to an assembled GDS three times. Run 1
used views written from the placed slice and its clock tree database, with
the 134.784 um slice. Runs 2 and 3 used the routed slice of commit 8fb7b0c,
which is 157.248 um wide, so the top was floorplanned and placed again at
385.344 x 589.680 um before its tree. Run 3 also closed the row channels
outside the drain corridors to placement. Both runs used a scratch copy of the top's
implementation constraints with an input delay on ``rst_n``, which the
shared file still lacks.

1 Clock tree
============

The trunk rises from a buffer at the clock pin to one tap buffer per slice
row in the middle of the spine, level with the slice clock pins. The tree
builder builds the band tree for the top's registers alone, and buffers
in front of it are added until the top's mean arrival at SS lies within
half a buffer of the slices' mean, which is the trunk's arrival at the
slice pins plus the insertion delay of the slice's view. The balance
report of run 3 reads::

  corner    buffers     top_ps  slices_ps   gap_ps
  slow            1      314.3      532.2    217.8
  slow           10      533.8      532.1     -1.7
  fast           10      321.9      370.6     48.8

The plain buffers of the chain scale less from SS to FF than the slice's
own tree, so at FF the slices stand 48.8 ps behind the top. Flat timing
shows the cost of that at the drain outputs (section 4).

The first hold repair after the tree inserted 9,558 buffers. Every receive
bit needs about 60 ps at FF, because its budget has no minimum delay and
the 5% derate acts on some 350 ps of tree behind the mean arrival. Letting
hold repair alone use the HB delay cells took that to 4,419. At global
route a second hold repair padded every SE pin of the scan enable, which
both sign-off modes hold constant, with 6,836 buffers. Hold repair now
leaves out paths from ``scan_en`` and runs without margin on the routes.

After the tree of run 2, setup repair stopped at -162.4 ps with the note
that area was priced too high for a top whose cells fill under a tenth of
its rows. With area priced at 20% per 1% of period and every reachable end
closed, the worst slack after the tree became -89.1 ps.

The insertion delay at the registers behind each group of ports, from the
final database of run 3, is given below. The spread is the largest
distance from the group's mean, in percent of the period.

=============== ========= ========== ========== ===========
Ports           Clock     SS (ps)    FF (ps)    Spread (%)
=============== ========= ========== ========== ===========
receive data    clk       523.6      312.5      0.55
link credit     clk       526.0      313.5      0.42
drain data      clk       526.6      313.1      1.26
drain ready     clk       526.7      314.8      1.00
AHB-Lite in     hclk      125.8      77.1       0.08
AHB-Lite out    hclk      126.4      77.4       0.05
=============== ========= ========== ========== ===========

2 Routing
=========

In run 1 the drain corridors were reserved by global routing capacity
alone. Global route ended with one gcell edge over its tracks and detailed
route with no marker in 377 s, but the bus plan check passed none of its
15 checks. The broadcast alone had 1,099 wires over slices, mostly spine
stages that took M6 and M7 in the corridors and at the edges of every
keep-out.

Run 2 lays routing obstructions (sparing supply vias) on M6 and M7 over the
slices outside the corridors and turn strips, and places decap cells
before detailed route so that the router keeps clear of their M1 shapes.
Global route ended with no edge over its tracks (the tightest area, 134%
of what detailed routing can fill, lies at the spine foot), and detailed
route with no marker in 239 s. The check then passed 4 of 15. Every width
matches the plan, and the misses are spine bus stages that start at a
repeater in a row channel and climb through the corridor and turn strip of
the row above.

Run 3 closes each row channel to placement outside the corridors of the
rows above, with hard blockages and without taps, so that no spine bus
repeater stands there. The spine bus wires in corridors fell from 327 to
66, and the check still passed 4 of 15, since drain1, drain2 and drain5 now
descend in the spine. The same change took the worst setup slack on the
global routes from -107.3 to -14.6 ps, because the channel repeaters had
stretched the drain and broadcast stages of rows 1 to 3. Detailed route
ended with no marker in 272 s.

3 ECO
=====

Sign-off found 81 ports wired straight to logic or to a register, and one
hold buffer over its slew and load limits::

  fail port_buffers: 81 ports meet logic with no buffer or pad between: drain0_ready, ...
  fail slew/func/SS: 6 pins over; worst hold189445/Y 0.5612 ns (at most 0.32)
  fail setup/func/SS: -0.075898 ns (at least 0), drain7_ready to u_drain_7.u_head_gate.u_icg/ENA

The ECO stage now buffers every switching port that meets anything other
than a buffer or inverter (104 ports), repairs limits, setup and hold on
the extracted parasitics, and routes the touched nets again. It wrote the
hand-off views with no router marker. The port buffers cost the
``drain<k>_ready`` paths, which enter the enables of the drain stations'
clock gates within 473 ps of a clock that reaches the gates early.

4 Results
=========

The table below gives the flow's figures on extracted parasitics, setup at
SS and hold at FF in the flow's constraints, and the sign-off figures in the
functional mode.

=================================== ========= ========= ========= ======== ==========
Run                                 WNS (ps)  TNS (ps)  Hold (ps) Markers  Bus plan
=================================== ========= ========= ========= ======== ==========
1 placed slice, capacity keep-outs  -25.1     -101.3    +2.0      0        0 of 15
2 routed slice, obstructions        -81.7     -263.1    +4.5      0        4 of 15
2 sign-off (slack, clocks)          -75.9     -164.3    +5.1      -        -
2 after the ECO                     -77.3     -347.0    +6.3      0        4 of 15
2 after the ECO, sign-off           -70.9     -527.0    +6.2      -        -
3 channels closed, after the ECO    +1.0      0         +6.4      0        4 of 15
3 sign-off                          -44.5     -191.9    +5.6      -        -
=================================== ========= ========= ========= ======== ==========

Sign-off's clock check passed all 16 items on runs 2 and 3, and its
electrical check passed all 13 after the ECO. Run 3 has a clock latency of
525 ps, a skew of 34 ps and a port skew of 19.7 ps. Its worst functional
figure is eight scan outputs of slice 0, up to 44.5 ps short of their
100 ps budget behind their port buffers. Six drain data inputs of
``u_drain_7`` miss by up to 9.5 ps, and the slice view's own minimum
period is 949.8 ps. Sign-off read the slice views then current in the
slice's folder, which are newer than those that the top was built on, with
the same abstract. Its shift mode fails
by 2.85 ns on every scan data port, because the shift constraints bound
``hclk`` to ``clk`` paths to one clock period while the scan data ports
carry a 3.0 ns budget on ``hclk`` as well.

Flat timing after the ECO, with the slice's netlist and parasitics of
commit 8fb7b0c in all eight places, is given below for run 3, with the
functional figures of run 2 beside it.

=========== ======== ========== ========== ==========
Mode        Corner   Setup (ps) TNS (ps)   Hold (ps)
=========== ======== ========== ========== ==========
func        SS       -17.6      -135.9     +19.4
func        FF       +133.5     0          -48.5
shift       SS       -2,833     -348,015   +19.4
shift       FF       -2,573     -320,540   -48.5
func, run 2 SS       -82.3      -364.5     +11.1
func, run 2 FF       +91.1      0          -40.0
=========== ======== ========== ========== ==========

The flat hold misses are drain outputs at FF. The constraints count port
budgets from the mean arrival of all the clock's registers, which in flat
timing includes the slices' 48,000, and these stand 48.8 ps behind the
top's at FF. The first flat run stopped, as it must, on a missing input::

  FAIL flat timing: input TOP_NETLIST is missing (build/age_top/final.v)

The bus plan check failed, as it must, on a copy of its table that gave
drain1 M7 alone (drain1: 14 wires over slices outside the plan's layers
and corridor, exit 1) and on one that gave it M8 (``ERROR plan line 9:
layers 'M6 M8'``, exit 2).

5 Open
======

* In run 2 the worst functional paths ran from ``drain7_ready`` and from
  ``u_slice_3/drain_valid`` into the enables of the drain stations' clock
  gates. Run 3 meets them in the flow and at sign-off, with no register
  between the port or slice and the gate, so they stay the first to watch.
* The spine buses must be held out of the drain corridors, and the drain
  buses into them, by layer and region rules for each bus or by holding
  each bus's repeaters to its own path.
* The balance chain must scale like the slice's tree, or the constraints
  must count flat budgets from the top's own registers, before flat hold
  at FF can pass.
* The assembled GDS holds the slice layout of commit 8fb7b0c. DRC, LVS
  and the remaining sign-off checks were not run at the top.
