========================================
Top timing closure after the third route
========================================

The third routed top missed sign-off in both modes and flat timing, for
causes that lay mostly in the constraints. They were taken one at a time
on that layout, and the drain station change was then taken through a
fourth layout.

1 Scan ports and shift mode
===========================

Every scan data port carried a budget on ``clk`` and, with ``-add_delay``,
on ``hclk``. A scan output driven by a slice register and timed against
``hclk`` is a crossing to the timer, so the crossing bound of one clk
period applied to it with the 3.0 ns shift budget inside::

  fail output_setup/shift/SS: -2.9445 ns, u_slice_0/scan_out[4] to scan_out[8]; 68 of 1245 endpoints miss
  fail setup/shift/SS: -2.7007 ns, scan_in[0] to u_ahb_slave.u_hresetn_sync.stage1_q$_DFF_P_/SI
  fail output_setup/func/SS: -0.044502 ns, u_slice_0/scan_out[4] to scan_out[8]; 8 of 1245 endpoints miss

The same bound, with 100 ps outside, caused the eight functional misses
on the slice 0 scan outputs, so the functional budget itself was sound.
Chain 0 starts on the 177 ``hclk`` flops, crosses through the lockup
latch ``scan_lockup_0`` (DLLx1, open while ``hclk`` is low) and ends on
``clk`` flops. Every other chain, and all 64 slice chains, start and end
on ``clk``. Each scan port is now timed on the clock of the flop that it
meets: ``scan_in[0]`` on ``hclk``, the others and every ``scan_out`` on
``clk``, in all three top constraint files.

In shift both clocks come from the tester at 10 ns, so the lockup latch
path is a synchronous path. The shift constraints now bound only the
functional crossings, from ``clk`` to ``hclk`` and from the edge-triggered
``hclk`` registers to ``clk``, and ``rst_n``. The latch path keeps its
setup and hold checks. On the third layout at SS, in a timer session with
the routed parasitics, the results were as follows.

============================== =============== ===============
Check at SS                    Before (ps)     After (ps)
============================== =============== ===============
shift setup                    -2,944.5        +534.4
shift hold                     +21.6           +21.6
lockup latch to clk, setup     bound, met      +5,226.0
lockup latch to clk, hold      not checked     +4,607.3
func, worst scan output        -44.5           met
func, worst endpoint           -44.5           -18.8
============================== =============== ===============

Sign-off's checks on the third layout with the new constraints then
passed the sdc (23 items), constrained (19) and exceptions (3) checks,
and 35 of the 36 slack items, every shift item among them. The one failure
is the functional setup of three ``u_drain_7`` data inputs, at -18.8 ps
with the slice views of the current slice build (-9.5 ps with the older
views)::

  fail setup/func/SS: -0.018822 ns (at least 0), u_slice_7/drain_data[56] to u_drain_7.head_q[56]$_DFF_P_/D; 3 of 26567 endpoints miss

About 100 ps of that path is the mux in front of the head register,
which section 3 removes. Sign-off's record of the exceptions shows the
bound from ``hclk`` to ``clk`` covering 88 endpoints in the functional
mode and 87 in shift, the one left out being the SI pin behind
``scan_lockup_0``.

2 Flat timing
=============

Flat timing sources the functional and shift constraints, so its port
budgets count from ``at_mean_arrival clk``. In the flat netlist that mean
took in the 48,000 slice registers, which stand 48.8 ps behind the top's
at FF, and the reference register was chosen before the parasitics were
read. At FF it sat at 392.1 ps against 288.2 ps at the top's drain
registers::

  397.7 ^ u_slice_3/credit_return[6]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    0.0  397.7   output external delay
  -48.5   slack (VIOLATED)

Sign-off times the top with each slice as a macro, so its mean is that of
the top's own registers. The flat script now leaves the slice registers
out of the mean and reads the parasitics before the constraints. The
balance between the top and the slices is unchanged, and the paths
between them are timed as before.

=========== ======== =================== ===================
Mode        Corner   Before, setup/hold  After, setup/hold
=========== ======== =================== ===================
func        SS       -17.6 / +19.4       -1.9 / +23.3
func        FF       +133.5 / -48.5      +189.4 / +6.0
shift       SS       -2,832.6 / +19.4    +527.9 / +23.3
shift       FF       -2,572.5 / -48.5    +749.6 / +6.0
=========== ======== =================== ===================

The one miss left, -1.9 ps, runs from ``drain3_ready`` into the skid
buffer clock gate enable of ``u_drain_3``.

3 Drain station clock gates
===========================

The drain station loaded its head and skid registers through clock gates
whose enables took ``drain_ready`` from the pin and ``drain_valid`` from
the slice. The second layout missed on them at sign-off by 75.9 ps, the
third met them with no margin, and the clock tree stage of the third
started from -399.3 ps at ``u_drain_7.u_head_gate.u_icg/ENA``. The station
now writes every line from the slice into its free entry while ``ready``
is high and moves the write pointer only on an accepted line, as the
slice's drain buffer does. Both gate enables come from registers, and the
head reaches the pins through a read pointer mux. The data inputs lose
the mux that stood in front of the head register. Two assertions hold
that the written entry is free and that the pointers agree with the
count. The twelve bench runs passed in sign-off's bench check and in the
four-state simulator with the assertions live (a copy with a broken
assertion failed there), and the latency bench met 5 of 6 and 2 of 4
cycles.

The fourth layout, built from this RTL with the new constraints and the
slice views of the current slice build, compares with the third as
follows. The flow's figures use the implementation constraints, with
setup at SS and hold at FF.

==================== ============= ==============
Stage                Run 3         Run 4
==================== ============= ==============
synthesis cells      21,868        20,550
placement, setup     +5.5          +30.0
clock tree, setup    -73.0         +30.5
global route, setup  -14.6         +6.6
global route, hold   +5.8          +2.7
tightest area        120%          134%
router markers       0             46
==================== ============= ==============

The worst ends are now drain data outputs behind the read pointer mux
(``u_drain_6.entry_q[1][42]`` to ``drain6_data[42]`` at global route).
The fourth layout did not reach sign-off. Its tightest global routing
area, at the foot of the spine where it meets the band (161.9 to 164.2 um
by 38.8 to 41.0 um), rose from 120% to 134% of what detailed routing can
fill, and detailed routing stopped after 64 iterations with 46 markers,
all between x = 162.0 and 163.4 um and y = 32.2 and 41.2 um::

  violation type: Short  srcs: net:_08851_ net:net132646  bbox = (162.1650, 40.8960) - (162.8590, 40.9280)
  router markers left: 46
  [ERROR RCX-0577] 34 faults of the layout; no parasitics are kept.

A second detailed route from that database swung between 16 and 181
markers and was stopped. To separate the causes, the old drain station
was built again with the new constraints and the same slice views. Its
clock tree stage ended at -65.4 ps, as run 3 did, and its global route
put the same area at 133%. The crowding at the spine foot therefore
comes with the new constraints or the current slice views (whose LEF is
unchanged), and not with the drain station. The drain station change
stands on the bench and on the flow's figures through global route, and
the spine foot needs room before a fourth layout can be finished.

4 Bus plan
==========

Global routes of the fourth layout were tried with the drain nets of
rows 1 to 3, traced through their repeaters, held to M6 and M7. The
count of drain nets that run down the spine fell by a third to a half,
but almost none took their corridor, because placement had set their
repeaters in the spine.

====== ====== ============== ============== ============== ==============
Bus    Nets   Spine, as is   Corridor       Spine, M6-M7   Corridor
====== ====== ============== ============== ============== ==============
drain1 417    225            4              158            17
drain2 639    515            0              326            0
drain3 983    674            0              442            0
drain5 361    214            5              130            14
drain6 538    387            0              308            0
drain7 1,275  681            0              358            0
====== ====== ============== ============== ============== ==============

A layer rule alone can't hold the drain buses to their corridors. Their
repeaters must be placed in the corridors and the row channels beneath
them before repair, and held there, as the clock trunk's buffers are.
That was not tried. The spine buses can't be held off the corridors by
layers either, since they need M7 in the spine.
