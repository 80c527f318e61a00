==========================================
First synthesis and the queue depth chosen
==========================================

The first synthesis of each level counted cells against the estimates of
the specification, and set ``QUEUE_DEPTH``, the number of queue entries per
source in each slice. The specification plans 2 entries and accepts 1 to 3,
and the depth is set to bring the slice nearest 24,000 cells while the
workload run still reaches 6.65 flits per cycle.

1 Slice
=======

The slice was synthesized at 943 ps with the SS library at each depth. The
table below gives the cell counts. The first column is the synthesis that
the RTL was timed with (slice RTL commit 35d7c2e, registers free to merge).
The second is the flow's synthesis, which keeps every register.

=========== ====================== ========================= ===========
Depth       Cells, RTL timing run  Cells, flow synthesis     Registers
=========== ====================== ========================= ===========
1           13,981                 not run                   not run
2           17,959                 18,279 (commit d34b333)   4,935
3           21,612                 22,253 (commit 45a356f)   6,034
=========== ====================== ========================= ===========

Depth 3 comes nearest the estimate of 24,000 cells, so ``QUEUE_DEPTH`` was
set to 3 (commit f64737a). The extra entry adds 7 x 138 flip-flops and
lengthens no path, and it gives the per-slice credit loop of 6 to 8 cycles
three flits where one is needed. The workload run measured 7.000 flits per
cycle at depth 3 (testbench commit caa0eb2), above the bound of 6.65. The
slice stays 7% under its estimate and far under the locked ceiling of
48,000.

2 Top
=====

The top's own logic, with the eight slices as black boxes, synthesized to
21,656 cells and 8,641 registers (commit be31931), and to 22,299 cells and
8,833 registers with every register kept and the functional constraints.
This is 39% over the estimate of 16,000 own cells and under the locked
ceiling of 32,000. The excess is in registers, which the plan estimated at
about 8,300: the seven ingress FIFOs of three entries hold 2,961 flip-flops,
S0 holds 1,022 and the eight two-entry drain stations 2,320. The count is
left as it is, since every register serves the function, and the
specification now plans the top at the 21,656 cells and 8,641 registers of
this run in place of the first estimate.

3 Open
======

The RTL timing runs used ideal clocks and wire estimates by fan-out. Timing
at placement and after routing is recorded in the other records of this
folder.
