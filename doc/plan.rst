===================================
Pyroxenite-AGE design specification
===================================

Pyroxenite-AGE (``age_top``) is the receive-side all-gather landing engine of
one link plane. Seven receive ports deliver one 128-bit flit and its 13-bit
line offset each per cycle. The top captures each flit, holds it until the
destination slice has a free queue entry for its source, and broadcasts it up
a central spine. The slice named by the offset bits [2:0] queues the flit,
writes it into one of four 256 x 128 SRAM banks and marks its arrival. Lines
that have arrived without gaps leave in order on one 128-bit valid/ready drain
port per slice. An AHB-Lite slave on the fabric clock loads the region
configuration and reads status.

The port and register behaviour is defined in the Pyroxenite-AGE interface
specification, which holds wherever this document is less precise. This
document gives the structure that implements it, the floorplan, the clocking,
and the derivation of the main sizes and margins. The process is ASAP7, and
timing is closed at the SS corner (0.63 V, 100 C) with 5% OCV.

1 Structure
===========

1.1 Levels and names
--------------------

The design has two levels. The names below are used by the constraints, the
sign-off configurations and the flow scripts.

======================= ===================================================
Item                    Name
======================= ===================================================
Top level               ``age_top``
Hardened partition      ``age_slice``, instances ``u_slice_0`` to ``u_slice_7``
Shared sizes            package ``age_pkg`` (``QUEUE_DEPTH`` = 3)
Core clock and reset    ``clk`` (943 ps), ``rst_n``
Fabric clock and reset  ``hclk`` (2.0 ns, asynchronous to ``clk``), ``hresetn``
Modes                   ``func``, ``shift`` (both clocks at 10 ns, ``scan_en`` = 1)
Corners                 SS (setup and hold), TT (power and IR drop), FF (hold and setup)
======================= ===================================================

Slice k takes the offsets whose bits [2:0] equal k. Slices 0 to 3 form the
west column and slices 4 to 7 the east column, and slice k sits in row
k mod 4, counted from the south. West slices are placed MY and east slices R0,
so that each slice has its port edge on the spine.

1.2 Top units
-------------

The top contains the units below. All of them except the spine repeaters and
the drain relays sit in the south band.

========================= =======================================================
Unit                      Contents
========================= =======================================================
Ingress (7)               capture register, FIFO of three, eight per-slice credit
                          counters, dispatch, link credit return
Spine station S0          one register stage for all seven lanes, at the foot of
                          the spine
Drain stations (8)        two-entry skid buffers beside the drain pins, every
                          drain output driven from a register
Drain relays (2)          two-entry skid buffers on the drain buses of slices 3
                          and 7, in the row channel between rows 2 and 3
Chunk tracker             per source and slice counts of reported chunk ends
AHB-Lite slave            staging registers, LOAD and status handshakes
Reset and crossings       core reset synchronizer, fabric reset qualifier,
                          handshake synchronizers
========================= =======================================================

The slice contains the input register, seven source queues of
``QUEUE_DEPTH`` entries, the bank arbiter, four SRAM banks (``u_bank_0`` to
``u_bank_3``, each an ``age_sram`` wrapper around ``fakeram_256x128``), the
arrival scoreboard, the drain pointers, the read pipeline and the drain
output. It has one clock and no asynchronous input. The SRAMs are simulated,
on RTL and netlists, with the project's model of the macro, in which a write
replaces the word, because the PDK's model ORs each write into the old word.

2 Data path
===========

2.1 Pipeline and latency
------------------------

The table below gives the register stages of a flit without contention. Edge
n is the nth rising edge of ``clk`` after the flit is presented at its receive
pin.

==== ============================================ ===========================
Edge Register                                     Place
==== ============================================ ===========================
1    receive capture                              south band, beside the pins
2    spine station S0 (FIFO bypassed when empty   foot of the spine
     and a slice credit is free)
3    slice input register                         slice, at its spine edge
4    source queue entry                           slice
5    SRAM write (bank granted in cycle 4)         slice SRAM
==== ============================================ ===========================

The requirement bounds the write at 6 edges in any slice, so one edge is
spare. It is held for one added stage, either a second spine station if the
routed broadcast misses its budget (section 9) or a registered SRAM input in
the slice if the arbitration and write multiplexer cannot meet 943 ps. It
cannot serve both, so the slice is built for edge 5 unless its synthesis shows
otherwise.

A queue entry is freed when its flit is written or dropped at the queue head.
The slice registers one ``credit_return`` pulse for each freed entry at the
next edge, and the top's counter takes it one edge later. The credit thus
reaches the counter 2 edges after the free, against a bound of 4.

2.2 Broadcast
-------------

S0 holds, for each of the 7 lanes, the slice line ``line[12:3]`` and the data,
and a valid for each lane and slice. The broadcast is therefore
7 x (10 + 128) = 966 shared bits plus 7 x 8 = 56 valids, 1,022 bits in all.
Each slice takes the 966 shared bits and its 7 valids, 973 pins in
``bc_valid``, ``bc_line`` and ``bc_data``. Lane l occupies
``bc_line[10*l +: 10]`` and ``bc_data[128*l +: 128]``.

2.3 Line-to-bank mapping
------------------------

Inside slice k, the flit of source s with slice line n = o[12:3] lands in ring
slot n mod R of that source's region, where R = S/8 is the ring size in slice
lines (4 to 128). With b = B/8 the region base in slice lines, the slice
address, bank and row are:

* slice line p = b + (n mod R), 10 bits,
* bank = (p[1:0] + s) mod 4,
* row = p[9:2].

The top sends b and R - 1 per source on ``cfg_base`` and ``cfg_mask``, with b
already aligned to R. The mapping is a bijection, because regions are
disjoint and aligned to at least 4 slice lines, so p[1:0] runs over all four
values inside each row. Adding the source to the bank spreads sources whose
regions are aligned alike, so that seven flits at the same offset put at most
two writes on one bank.

The examples below use regions of 1,024 lines.

====== ======= ====== === === ==== ====
Source Base B  Offset k   n   Bank Row
====== ======= ====== === === ==== ====
0      0x0000  0x0005 5   0   0    0
3      0x0400  0x00A5 5   20  3    37
6      0x1800  0x0FFF 7   511 1    223
====== ======= ====== === === ==== ====

2.4 Queue head, scoreboard and drain
------------------------------------

Each source has ``QUEUE_DEPTH`` entries of 138 bits (data and slice line) in
each slice, in FIFO order. The slice precomputes p, bank and row when it
writes the entry. At the queue head the distance D = (n - d) mod 1,024 to the
source's drain pointer d decides between write, wait and drop, as section 2.3
of the interface specification gives.

The arrival scoreboard holds one bit per source and ring slot, 7 x 128 bits.
A line is marked when its SRAM write is issued, so a drain read cannot
overtake the write. Line d of a source can drain when its slot is marked. One
source is chosen per cycle, round robin among those that can drain, and the
read clears the mark and advances d. The SRAM read data is registered in the
cycle after the read, because the macro's output is valid only then. The
line then enters the slice's drain output, an output register with three
hold entries behind it. The slice keeps a count of free places, 4 after
reset, which a read issue takes and a line accepted at the drain port
returns at the next edge. A read is issued only while the registered count
is above zero, so every line in flight has a place and ``drain_ready`` does
not reach the read issue. The count covers the four cycles from a read to
the return of its place, so the slice drains one line per cycle while
``drain_ready`` stays high.

Bank arbitration gives the drain read its bank first. Queue heads take the
other three banks, round robin among the sources that want one bank. When all
seven sources start together with aligned bases, a write then waits at most
two cycles. Serving writes first would leave the single drain port with no
spare capacity, so that one drain stall or late replay leaves a backlog that
does not clear (section 11, R1).

A flit whose ring slot still holds an undrained line waits at its queue head,
and its credit waits with it. A slow drain therefore back-pressures the link
through the credits instead of losing data. This is free of deadlock only
while the link's largest replay distance is below the region, which the
interface specification places on the link layer.

2.5 Chunks
----------

A chunk of C offsets has C/8 lines in each slice. The top sends C/8 - 1 on
``cfg_chunk_mask``, and the slice raises ``drain_chunk_end`` with a line whose
n satisfies (n & ``cfg_chunk_mask``) = ``cfg_chunk_mask``. The flag travels
with the line through the drain relay and station, and the station reports
the slice and source to the chunk tracker when that line is accepted at the
drain pin.
A chunk is complete when all eight slices have reported it.

The tracker keeps, per source and slice, a count of reported chunks not yet
complete. On completion it decrements all eight counts and increments
CHUNK_COUNT of the source. The count must cover the distance by which one
slice can run ahead of another. When slice B stalls, its ring holds R lines
beyond its drain pointer and its queue holds ``QUEUE_DEPTH`` more. The
replay rule of the link then lets another slice A receive lines up to one
further region ahead before the port stops. The read pipeline and drain path
hold up to 8 lines ahead of the pin: 4 in the slice's read pipeline and drain
output, 2 in a drain relay and 2 in the drain station. A can therefore
deliver up to 2R + 3 + 8 = 267 lines that B has not, which contain at most
34 chunk ends when C = 64. Each count therefore runs from 0 to 35 and needs
6 bits. With sequential offsets the distance is about one region
(17 chunks).

2.6 Drain path
--------------

The slice drives its drain outputs from registers. Between slice k and drain
port k stand one or two skid buffers of the same kind: a drain relay on the
buses of the far slices, and the drain station beside the pins. Each has an
output register, a skid register and a registered ready toward its source.
The rules below hold for each of them, with the slice or the relay as its
source and the relay, the station or the drain port as its sink.

* ``ready`` toward the source is a register, high after an edge exactly when
  the buffer holds at most one line after that edge. It is low in reset and
  rises at the first edge after the reset ends.
* A line is accepted in a cycle with the source's valid and ``ready`` high. It
  is passed on in a cycle with the output valid and the sink's ready high.
* The output register takes a line whenever it is empty or its line leaves,
  from the skid register if that holds a line and otherwise the accepted
  line, if any.
* The skid register takes a line only when a line is accepted while the
  output register holds a line that does not leave. Its data may follow the
  source in other cycles, but it then holds no line.
* Valid, source, line, chunk end and data leave straight from the output
  register, with no logic between it and the sink.
* No clock gate enable depends on the source's valid. In the drain
  station, whose sink's ready is the ``drain<k>_ready`` pin, no clock gate
  enable depends on that pin either. The station's skid register is
  enabled by ``ready`` and a valid output register, and its output register
  runs on the free clock and holds its line by a select. A clock gate takes
  its clock about 200 to 240 ps ahead of the registers behind it, which
  leaves the pin's budget no margin. A relay's output register keeps a
  clock gate enabled by the station's registered ``ready``.

With the sink's ready held high a buffer never holds more than one line, so
it passes one line per cycle and keeps ``ready`` high. When the sink drops
its ready, the buffer can still accept the one line that its registered
``ready`` lets in, keeps it in the skid register and lowers ``ready`` at the
next edge. No line is lost or repeated, and lines keep their order. The
station reports a chunk end to the chunk tracker one edge after the line
that carries it is accepted at the drain pin.

A drain bus gets a relay when its one hop from the slice to the band does
not close with margin at SS. Each row takes its clock about 60 ps after the
one below it, so the outputs of row 3 leave about 180 ps later, measured
against the band registers, than those of row 0, and the wire to the band
is about 440 um. A relay is a sink of the top's own clock tree, balanced with
the band registers, so a line leaves it without the row's clock lag and
without the slice's output delay. It stands in the row channel just below
its slice. The first hop there is short, and the second, of about 410 um
to the band, starts on the band's clock. A relay halfway, in the channel
between rows 1 and 2, shares that channel with the drain bus of row 2, and
on both layouts tried there global routing could not hold the relay's
wires (drain relay run record, runs 1 and 2). Drains 2 and 6 get a relay too if the placed slack of
their one hop is below 5% of the period (47 ps). The table below gives the
relays as built.

====== ================================ ============================ ============
Slice  Relay                            Place                        Drain hops
====== ================================ ============================ ============
0, 4   none                             none                         1
1, 5   none                             none                         1
2, 6   none                             none                         1
3      ``g_relay_3.u_drain_relay_3``    row channel between rows 2   2
                                        and 3, in drain 3's corridor
7      ``g_relay_7.u_drain_relay_7``    row channel between rows 2   2
                                        and 3, in drain 7's corridor
====== ================================ ============================ ============

The relays stand where bit k of ``DRAIN_RELAYS`` in ``age_top`` is set.

The drain latency is counted from the edge that issues a line's read,
which puts the read on the SRAM pins. The SRAM samples it at the next edge,
its output is valid in the cycle after that, and the slice's drain output
register takes it at the edge that ends that cycle. Without a stall, the
line is valid at the drain pin 3 edges after the issuing edge from a slice
without a relay, and 4 edges after it from slice 3 or 7. The requirements bound no drain latency. The write and
credit bounds of section 2.1 do not involve the drain path and are
unchanged.

A relay counts toward the core's idle test like its station, and a core
reset empties it, because it takes the reset copy of its slice's drain
station. The relays are sinks of the top's own clock tree, which is balanced with
the band registers, and they are scanned in the top's chains.

3 Credit loops
==============

3.1 Link credits
----------------

Each receive port has four ingress entries, the capture register and a FIFO
of three, and returns 4 link credits after the first LOAD that follows a core
reset. A flit presented in cycle t leaves the ingress at edge t + 2 without
back-pressure, and its credit pulse is high in cycle t + 2. The link samples
it at the end of that cycle and can present a flit in cycle t + 3, so a credit
is reused every 3 cycles. Four credits keep one flit per cycle with one
cycle of slack for a link layer that registers the credit once more. Because a
credit is returned only when a flit leaves, the FIFO cannot overflow.

3.2 Per-slice credits
---------------------

Each ingress unit holds one counter per slice, set to ``QUEUE_DEPTH`` by the
core reset. The table below follows one per-slice credit around its loop.

=============================================== ====================
Event                                           Edge
=============================================== ====================
dispatch into S0, counter decremented           2
slice input register                            3
source queue entry                              4
SRAM write issued, entry freed                  5 (7 after two waits)
``credit_return`` pulse registered              6 (8)
counter incremented                             7 (9)
next dispatch on that credit                    8 (10)
=============================================== ====================

The loop is 6 cycles without bank waits and 8 with the two waits that
section 2.4 allows. With sequential offsets, one source sends one flit to a
given slice every 8 cycles. With ``QUEUE_DEPTH`` = 2 the loop carries 2 flits
per 8 cycles, twice the demand, and the spare credit also absorbs two flits
of one source that replay puts on one slice back to back. With
``QUEUE_DEPTH`` = 1 the loop carries 1 flit per 8 cycles, which matches the
demand with no slack, so any further wait lowers the rate. Each further entry
adds 7 x 138 = 966 flip-flops to each slice. The depth was set to 3 after the
first synthesis (section 12), so the loop carries 3 flits per 8 cycles.

3.3 Throughput
--------------

At 7 flits per cycle with sequential offsets, each slice receives 7/8 of a
flit per cycle. Its drain port then carries 7/8 of a line per cycle, which
leaves 12.5% of the port for recovery after a stall. Its four banks serve
7/8 writes and 7/8 reads per cycle, 44% of their 4 accesses. The target of
6.65 flits per cycle (95% of 7) is measured by the workload run of the
testbench with all drains ready.

4 Configuration and status
==========================

The register map, the AHB-Lite responses and the LOAD rules are given in
sections 4 and 5 of the interface specification and are not repeated here.

Configuration is written over AHB-Lite into staging registers in the fabric
domain, which have no reset. A write of CTRL with LOAD set raises a request
toward the core through a two-flop synchronizer. The handshake is four-phase.
The staged values are held stable while the request is high, and the core
samples them only after its synchronized request is high. The core answers
only a request that it has seen low since its last reset, so a request raised
before or during a core reset is never taken. The fabric drops a request that
failed and starts another only after it has seen the acknowledge low.

The core accepts the LOAD when it is out of reset and idle. Idle requires the
registered ``idle`` output of all eight slices, empty drain relays and
stations, and no valid flit in any capture register, FIFO or S0. A slice's
``idle`` is high only if in the previous cycle its ``bc_valid`` was 0 and it
held no flit in its input register or queues, no marked line in its
scoreboard, and nothing in its read pipeline or drain output. An accepted
LOAD copies the staged values into the core's configuration, pulses
``cfg_load`` to the slices (which set their drain pointers to 0), clears the
counters and, if it is the first since a core reset, starts the 4 link
credits on all seven ports. The result bit is held in a core register without
reset while the acknowledge is high.

A line accepted at a drain pin at edge E empties its station at that edge.
The station's registered empty flag rises at E + 1 and the core's idle
register at E + 2, so a LOAD is accepted at E + 3 at the earliest. Its
``cfg_load`` is high from E + 4 and clears the chunk tracker at E + 5. A
chunk end carried by that line is reported at E + 1, and the tracker's
count takes it at E + 3, two edges before the clear. A line still in a slice, relay or station is seen by
the flag of the unit that holds it, since every flag lags its unit by the
same one edge and the slice's ``idle`` by one more.

A status read sends the register index with a request of the same kind. The
core captures the addressed word into a 32-bit holding register without reset
and raises the acknowledge. The fabric samples the holding register after its
synchronized acknowledge.

The length of a status read or LOAD while the core runs follows from the
synchronizers. Counted in ``hclk`` edges from the edge that samples the
address phase, the slave raises the request at edge 1 for a status read and
at edge 2 for a LOAD. The core raises the acknowledge at most 4 ``clk``
cycles (3,772 ps) after the request reaches it, two for its synchronizer,
one to act and one to answer. The two crossing paths, with their setup and
clock skew, take up to 437 ps at SS on the routed top of release 1.2, more
than the 228 ps that the next two ``hclk`` cycles leave. The acknowledge is
therefore captured at the third edge after the request at the latest, and
the slave's state register takes it two edges later. A transfer that
directly follows another status read or LOAD starts at the edge after its
predecessor's request fell. The core lowers the acknowledge at most 3
``clk`` cycles (2,829 ps) after that request reaches it, which with the
crossing paths is before edge 1, so the slave sees it low at edge 3 and
raises the new request there. The table below gives the edge at which each
case ends. The bounds hold while the two crossing paths take less than
1,171 ps together.

=============================================== ======= =========== ====== =====
Transfer                                        Request Acknowledge OKAY   ERROR
                                                        taken
=============================================== ======= =========== ====== =====
status read                                     1       6           7      -
LOAD                                            2       7           8      9
status read or LOAD directly after another one  3       8           9      10
=============================================== ======= =========== ====== =====

The crossings between the two domains are listed below.

=============================== =============== ===========================
Signal                          Direction       Scheme
=============================== =============== ===========================
``rst_n``                       into core       reset synchronizer, two stages
``hresetn``                     within fabric   two-flop copy, reset qualifier
raw ``rst_n``                   core to fabric  two-flop synchronizer
core running flag               core to fabric  two-flop synchronizer
LOAD and status request         fabric to core  two-flop synchronizer
acknowledge                     core to fabric  two-flop synchronizer
staged configuration, index     fabric to core  qualified by the request
LOAD result, status word        core to fabric  qualified by the acknowledge
=============================== =============== ===========================

5 Resets
========

Each reset must be held low across at least 4 rising edges of its clock.
Either domain can be reset while the other runs.

5.1 Core reset alone
--------------------

``rst_n`` is asynchronous. It is synchronized in the south band by two plain
flip-flops, because ASAP7 has no scan flip-flop with an asynchronous reset,
and distributed to the top's logic and to the slices through pipeline
flip-flops. All registers use synchronous reset or none. The core is
therefore in reset for up to 8 ``clk`` cycles after ``rst_n`` rises.

A core reset empties the ingress buffers, S0, the slice queues, scoreboards
and read pipelines, the drain relays and stations, sets the drain pointers
to 0, clears the status counters and LINK_ENABLED, and withholds link credits
until the next accepted LOAD. The per-slice credit counters return to
``QUEUE_DEPTH``. The core's copy of the configuration is kept. The fabric
synchronizes raw ``rst_n`` and the core running flag, so that a LOAD or status
read that meets the core in reset ends in ERROR within 8 ``hclk`` cycles
instead of waiting.

5.2 Fabric reset alone
----------------------

The fabric logic is reset only while both ``hresetn`` and its two-flop
synchronized copy are low. Assertion therefore reaches the registers
synchronously, two ``hclk`` edges after ``hresetn`` falls, and cannot corrupt
the staging registers mid-cycle. Release takes effect at the first ``hclk``
edge with ``hresetn`` high, which AHB deasserts synchronously and which is
timed as an AHB input, so a transfer in the first cycle after release is
accepted.

A fabric reset returns the AHB slave and the fabric side of both handshakes
to their reset values. The staging registers keep their values, and the core
goes on landing and draining traffic with the configuration that it holds.

6 Floorplan
===========

Sections 6.1 to 6.3 give the first-plan figures, derived before the first
synthesis. The table below compares them with the outlines as laid out. The
slice is sized to start at 54% utilization: its cells, counted at the size
of their scan twins, its taps and its four SRAMs fill 54% of the core once
the scan swap and the taps are in, before any repair. Its width is the
nearest 1.728 um step to that, a whole number of M5 and M7 pitches and
sites. The bank row then takes that width, with three logic strips of
12 um between the banks and the rest, 27.2 um, as the west channel for the
940 pins beside the row. Those take 71% of its M3 and M5 tracks, and with
the 267 nets of bank 0, which faces the same channel, up to 91% where they
all cross. A channel
of 8.1 um above the bank row opens each strip at its north end. The top
follows from the slice. The runs that set these figures are recorded in the
runs folder.

=============================== ================ ================
Item                            First plan       As laid out
=============================== ================ ================
Slice outline (um)              135.2 x 130.1    138.24 x 129.6
Slice utilization at start      54%              54.0%
Top outline (um)                345 x 600        347.328 x 596.160
Spine width (um)                60               60.48
South band height (um)          40               47.52
Row channels (um)               10               8.64
=============================== ================ ================

The slice height is set by its 1,278 pins on M4 at 0.096 um (122.7 um, with
margins 129.6 um).

6.1 Slice outline
-----------------

The slice outline follows from its area and its pin count. The area estimate
is given below.

============================================ ===========
Item                                         Area (um²)
============================================ ===========
4,800 scan flip-flops at 0.365 um²           1,750
19,200 other cells at about 0.11 um²         2,110
4 SRAMs of 16.72 x 84 um                     5,620
Total                                        9,480
Outline at 54% utilization                   17,560
============================================ ===========

The slice has 1,278 ports, all on its spine edge. On M4 with one pin on each
second track (0.096 um), they take 122.7 um, and about 3.6 um is kept free at
each corner, so the height is 130 um (482 rows of 0.270 um, 130.14 um). The
width is then 17,560 / 130.14 = 135 um, rounded to 135.168 um, a multiple of
the 0.192 um common pitch of M5 and M7, so that MY copies land on the top's
tracks.

The four SRAMs form one row along the north edge, unrotated, with their pin
edge toward the spine. They take 66.9 um of the width and 84 um of the
height. Each has a logic strip of 12 um on its spine side, whose rows get a
tap cell at both ends, and a band of about 35 um runs across the south of
the slice.

6.2 Slice pins
--------------

All slice pins are on M4 on the spine edge, in one order that serves both
orientations, because mirroring about the vertical axis keeps their heights.
From south to north the order is:

* ``drain_valid``, ``drain_src``, ``drain_line``, ``drain_data`` and
  ``drain_ready``,
* ``credit_return``, ``drain_chunk_end``, ``err_duplicate`` and ``idle``,
* the broadcast lanes 0 to 6, each with its ``bc_valid`` bit, its line bits
  and its data bits,
* ``cfg_base``, ``cfg_mask``, ``cfg_chunk_mask`` and ``cfg_load``,
* ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``.

The drain and return pins come first because their buses turn south. The
broadcast occupies about 93 um in the middle of the edge.

6.3 Top outline
---------------

The top is a tall rectangle, with the four slice pairs stacked north of the
south band on either side of the spine. Its outline is built up as follows.

=========================================== =============
Item                                        Size (um)
=========================================== =============
two slice columns, 2 x 135.2                270.3
spine                                       60
outer edges, 2 x 7.3                        14.7
**width**                                   **345**
south band                                  40
four slice rows, 4 x 130.1                  520.6
three row channels, 3 x 10                  30
north edge                                  10
**height**                                  **about 600**
=========================================== =============

All 2,404 top ports are on the south edge. On M5 with one pin on every second
track (0.096 um) they take 231 um of the 345 um edge. From west to east the
order is rx0, drain0, rx1, drain1 and so on to rx3, drain3, then clock, reset
and scan at the foot of the spine, then rx4, drain4 to rx6, drain6, drain7 and
the AHB-Lite port. Inside a group the pins follow the port declaration of
``age_top``.

The south band holds the ingress units, S0, the drain stations, the AHB-Lite
slave and the crossings, about 21,700 cells and 3,900 um² after scan. At
40 um it has 13,800 um², so the cells fill 28% of it and leave room for the
escape of 2,404 pins and the turn of the buses. The capture registers sit
beside their receive pins. The FIFOs, credit counters and dispatch of all
seven ingress units sit beside S0 at the foot of the spine, so that the
credit returns of the far slices do not also cross the band.

The band as laid out is 47.52 um high. Once the tree, the repair and about
5,400 hold buffers are in, the top's cells cover about 7,700 um², which at
41.04 um filled 60% of the band's rows, and global routing then crowded the
foot of the spine to 134% of what detailed routing can fill. At 47.52 um the
tightest area is 114% and the top routes with no marker. The registers of
S0 are held to a region 19 um high at the foot of the spine, so that the
ingress outputs enter it along a longer edge.

6.4 Spine and channels
----------------------

The signals that leave the foot of the spine are counted below.

=================================== =======
Bus                                 Signals
=================================== =======
broadcast                           1,022
``credit_return``, 8 x 7            56
``err_duplicate``, 8 x 7            56
``idle``, 8 x 1                     8
configuration, shared               127
slice scan in and out, 8 x 16       128
``rst_n`` and ``scan_en``           2
**total**                           **1,399**
=================================== =======

The spine routes vertically on M5 (0.048 um pitch) and M7 (0.064 um pitch),
36.5 tracks per um of width. A width of 60 um gives about 2,190 tracks, of
which the buses take 64%. The rest serves the M5 straps, the clock trunk and
the via stacks down to the repeaters. The first global route of the top
checks this share, and a wider spine widens the die by the same amount.

The row channels are 10 um wide, which is the requirement's limit. The
channel above row 0 carries the repeaters for the drain buses of rows 1 to 3,
432 wires per column, and holds them at a few percent of its area. The
channel between rows 2 and 3 holds the drain relays of slices 3 and 7, each
in the stretch of the channel under its own bus's corridor and the 24 um
outward of it, away from the spine. No other drain bus crosses that
channel. A relay has about 290 scan flip-flops and 150 other cells, about
150 um² at the size of their scan twins. The channel is 8.64 um high, so a
relay's stretch of 44 um holds it at about 55% of the rows, and the row
pieces that it takes get a tap at both ends. The outer
edges hold no standard-cell rows, because the top's flow drops every piece
of row narrower than 14 um beside a slice, which would otherwise hold cells
5 um from the die edge.

6.5 Bus plan
------------

The table below lists each bus between the south band and the slices. A
script checks the routed top against it.

====================== ======= ========= =================== ======================
Bus                    Width   Stations  Layers              Slices crossed
====================== ======= ========= =================== ======================
broadcast              1,022   S0        M5, M7 up the       none
                                         spine, M4, M6 in
credit, error, idle    120     none      M5, M7              none
configuration          127     none      M5, M7              none
slice scan, reset      130     none      M5, M7              none
drain, row 0           144     drain     M4, M6 into the     none
                       each    station   south band
drain 1 and 5 (row 1)  144     drain     M7 south, M6 turns  0 and 4
                       each    station
drain 2 and 6 (row 2)  144     drain     M7 south, M6 turns  1, 0 and 5, 4
                       each    station
drain 3 and 7 (row 3)  144     relay,    M7 south, M6 turns  2, 1, 0 and 6, 5, 4
                       each    drain
                               station
====================== ======= ========= =================== ======================

Over a slice of row 0, the three drain buses of its column take 432 of about
2,110 M7 tracks, 20%. The top routes on M1 to M7 and uses M6 and M7 over the
slices, which route on M1 to M5.

7 Clocking
==========

``clk`` enters at the foot of the spine and rises in a trunk up the spine,
with one tap for each slice row. The top's tree is balanced against the
slices' insertion delay as their timing views give it, so that the top's own
registers arrive at the mean of the slices' registers. ``hclk`` reaches
only the AHB-Lite slave and the fabric side of the crossings, at the east end
of the south band.

Because the trunk rises with the broadcast, each row takes its clock later
than the one below it, about 60 ps a row at SS. The broadcast gains that
time, while the drain, credit and status outputs of the northern rows lose
it on their way back to the band. Row 0 takes its clock about 90 ps before
the band registers that capture its outputs, so the top's hold there would
ask the slice to keep its outputs longer than its budget allows. Four
buffers in front of the row 0 slices, added after the balance, delay them
alone, by about 125 ps at SS on the routed top of release 1.2. The slice's
port budgets, which hold in all eight placements, are given per port group
in the integration notes.

The port budgets of the top count from the mean clock arrival at the port
registers. The registers of each interface must therefore lie within 5% of
the period of each other (47 ps for ``clk``, 100 ps for ``hclk``). Their
insertion delay is given in the Pyroxenite-AGE integration notes, from the
routed run.

In scan shift both clocks run at 10 ns with ``scan_en`` high. Clock gates are
instantiated only through ``age_clock_gate`` and take ``scan_en`` on their
test enable. In functional mode ``scan_en`` is held low.

8 Power
=======

Slices have M1 and M2 rails and M5 straps, with supply pins on M5. The top adds
an M8 and M9 mesh over the whole die, which drops to the slices' M5 pins
through via stacks, and M5 and M6 straps only where it has cells. The top is
fed from a bump array with one bump of each rail every 50 um in each
direction, about 7 x 12 bumps per rail. Each bump feeds the M9 straps under
its 16 um pad.

M9 runs vertically with a 2 um strap of each rail every 6.25 um, the widest
that the layer allows, so that every pad lands on two or three straps of its
rail. M8 runs horizontally with a 1.6 um strap of each rail every 12.5 um,
and over each slice the top adds M8 straps of 0.96 um every 3.2 um per rail,
so that each 0.12 um slice strap meets a via stack of its rail every 3.2 um
rather than every 12.5 um. The 0.96 um width keeps them apart by the 0.64 um
that M8 wires under 1 um wide need. Where the top has rows, its M6 straps run on the same 12.5 um pitch midway
between the M8 straps, because no via stack from M5 to M8 is made where an
M8 strap covers an M6 strap, and each stack keeps to seven rows of cuts so
that its M6 pad stays within the 0.64 um that M6 allows across. For
sign-off the VDD bumps stand at (25 + 50i, 25 + 50j) um and the VSS bumps at
(50 + 50i, 25 + 50j) um from the die's lower left corner, and each feeds
its straps at the centre and at both edges of its pad.

Static IR drop is limited to 3% per rail at TT (0.70 V), which is 21 mV. The
drops of the two levels add, because a slice's rails hang from the top's
mesh. The limit is shared as 1.0% (7 mV) in the slice and 2.0% (14 mV) in the
top. The top takes the larger share because its mesh and via stacks carry the
current of all eight slices and the south band, while a slice's straps carry
only the current of one slice over 130 um. The SRAMs are counted at 3 mW each, 12 mW
per slice and 96 mW over the die, which alone draw about 137 mA at 0.70 V.

8.1 Drop across the levels
--------------------------

The two shares meet where the top's via stacks from M8 land on the slices'
M5 straps. Each strap takes a stack of its rail every 3.2 um, so a slice
has 1,000 stacks per rail. The top's drop at the worst stack must be at
most 2.0%, and that drop plus the slice's own must be at most 3% per rail.

The sign-off IR run of the top draws each slice's current at one node of
every M5 strap, in the slice's centre row, and its voltage file holds only
that node as the slice's terminal. ``make ir-levels`` therefore rebuilds
the voltage at each landing. It finds the VDD and VSS stacks inside each
slice outline in the routed top's DEF, and walks every strap outward from
the terminal row, adding each segment's current from the run's current file
times its resistance of 3.86 ohm per um (0.463 ohm per square on 0.12 um).
The direction of each segment follows from the balance of the currents at
its nodes. The check fails when a node does not balance within 0.2%, when
the straps of a slice do not carry the current of its own run, when a slice
or rail has no stack, or when an input is missing or cannot be parsed. The
sheet resistance is the one that the sign-off IR run sets for M5, given to
the check as a figure.

The figures below come from the sign-off runs of release 1.0 (commit
71a72fc), at TT with every SRAM at its estimated 3 mW, so all of them are
estimates. The table gives, for each slice, the drop that sign-off reports
at the terminal and the rebuilt drop at the worst stack.

=========== ============== ============ ============== ============
Instance    VDD terminal   VDD stacks   VSS terminal   VSS stacks
=========== ============== ============ ============== ============
u_slice_0   1.50%          1.08%        1.54%          1.23%
u_slice_1   1.65%          1.20%        1.73%          1.39%
u_slice_2   1.48%          1.05%        1.59%          1.28%
u_slice_3   1.32%          0.92%        1.42%          1.13%
u_slice_4   1.50%          1.08%        1.45%          1.13%
u_slice_5   1.64%          1.20%        1.65%          1.30%
u_slice_6   1.48%          1.05%        1.51%          1.18%
u_slice_7   1.32%          0.92%        1.33%          1.03%
=========== ============== ============ ============== ============

The top's worst drop at the stacks is 1.20% on VDD and 1.39% on VSS,
within its 2.0% share. With the slice's own 0.21% on each rail, the worst
sums are 1.42% and 1.60% against 3%. The drop along a strap between two
stacks is in neither run, since the slice's run holds its straps at the
supply. An even spread of a strap's current gave about 0.14% midway between
stacks 12.5 um apart, and a quarter of the length with a quarter of the
current gives about 0.01% at 3.2 um.
9 Slice port budgets
====================

The slice's port budgets count from the mean clock arrival at the slice's
port registers. The first cut gave every functional port 550 ps of input or
output delay, from the estimate below, and every port 3.0 ns in shift mode.

The first cut was set by the longest top wire, which runs from S0 to the
highest broadcast pin of row 3. That pin is 3 x 140 + 112 = 532 um above the
south band, and with about 30 um across the spine and 10 um inside the band
the path is about 570 um. With repeaters on M5 and M7 it is estimated at
525 ps at SS from the S0 clock pin, clock-to-output included. The period is
divided as follows.

==================================== ======
Share                                ps
==================================== ======
top, register to slice pin           550
slice, pin to register with setup    365
clock uncertainty (setup)            28
**period**                           **943**
==================================== ======

The slice registers its inputs at its spine edge and drives its outputs
straight from registers, so its 365 ps covers an input buffer, a short wire
and setup, or clock-to-output and an output buffer.

The budgets must hold in all eight placements. MY and R0 copies have their
pins at the same heights and the same distance from the spine, but the rows
do not see the same clock. The trunk of section 7 reaches each row about
60 ps after the one below it, so a northern row gives its inputs more time
and its outputs less, measured against the band registers at the other end.
The first routed top on the 138.24 um slices missed the first cut in 31
cases: the drain, credit and status outputs of rows 2 and 3, the broadcast
data into row 2, the outputs' hold at row 0, and scan data in shift mode,
whose top ports alone take 3.0 ns of the period. The budgets below hold on
the routed top, checked by ``make port-budgets``, with the row 0 delay of
section 7 in place.

=============================== ================ ================
Port group                      ``func`` (ps)    ``shift`` (ps)
=============================== ================ ================
broadcast line and data in      600              3,000
broadcast valid, configuration, 550              3,000
reset, scan enable, drain ready
scan data in                    580              3,800
drain outputs                   630              3,000
credit return out               600              3,000
duplicate error and idle out    580              3,000
scan data out                   600              3,800
minimum, drain, credit return,  -30              -30
duplicate error and idle out
minimum, inputs, scan data out  0                0
=============================== ================ ================

The slice then keeps 285 ps for clock-to-output on its drain outputs, which
come straight from registers beside the pins, and 315 ps for the way from a
broadcast data pin to its input register. The configuration bus changes only
at an accepted LOAD, while the slices are idle, but it is timed like the
other ports and needs no exception.

The minimum delay of the drain, credit return, duplicate error and idle
outputs is -30 ps in both modes, so those outputs must hold 30 ps past the
reference edge, for the hold of row 0's outputs at the band registers that
capture them (section 7). The inputs and scan data out have a minimum of
0 ps, so their hold is checked against a direct connection.

10 Scan
=======

Scan flip-flops replace all flip-flops after the floorplan and are stitched
by placement after a first global placement. Each slice has eight chains and
the top four, 68 in all. Chains 0 to 3 are the top's, and chains 4 + 8k to
11 + 8k belong to slice k on ``scan_in[4+8k +: 8]`` and
``scan_out[4+8k +: 8]``. A chain changes clock domain only through a lockup
latch, and no chain ends on the first stage of a synchronizer.

11 Design review cases
======================

The architecture was reviewed before design work, and the interface changes
were reviewed again. The cases that changed this design are listed below. The
table with severities and covering runs is kept in the Pyroxenite-AGE design
review.

====== ==========================================================================
Case   Change to the design
====== ==========================================================================
R1     drain read takes its bank first, writes wait at most two cycles
R2     a flit for an undrained slot waits at its queue head with its credit
R3     lines marked at the SRAM write, a slot is written only while D < R
R4     project's own SRAM model, in which a write replaces the word
R5     fabric reset released at the first ``hclk`` edge with ``hresetn`` high
R6     staging and holding registers without reset
R7     offsets run on across transfers, idle covers capture, S0 and slice input
R8     capture register counted as an ingress entry, no second spine station
R9     all rows fed from S0, spare edge held in the write bound
R10    four-phase LOAD handshake, request seen low after a core reset
R11    fabric reset asserted only while ``hresetn`` and its copy are low
R12    registered ``idle`` from all eight slices required before a LOAD
R13    ``drain_chunk_end`` travels with its line, chunk counted at the drain pin
====== ==========================================================================

12 Sizes and targets
====================

The table below lists the budgets that the design is held to.

================================ ========================= =========================
Item                             Slice                     Top
================================ ========================= =========================
Cells, planned (ceiling)         24,000 (48,000)           23,313 own (32,000)
SRAM macros                      4                         32 in the slices
Flip-flops, planned              about 4,800               9,409
Static IR drop                   1.0%                      2.0%
Signal layers                    M1 to M5                  M1 to M7
SLVT share                       at most 25% of cells      at most 25% of cells
Scan chains                      8                         4
Throughput                                                 at least 6.65 flits per cycle
================================ ========================= =========================

``QUEUE_DEPTH`` moves the slice size the most. It was planned at 2 and is
accepted from 1 to 3. The first synthesis gave 17,959 slice cells at 2 and
21,612 at 3, so it was set to 3, the value nearest 24,000 cells. The workload
run still reaches 7.0 flits per cycle.

The top's figures are those of its synthesis with the registered drain
stations and the relays of slices 3 and 7. The first synthesis gave 21,656
cells and 8,641 flip-flops. Registered drain outputs added about 1,300
cells, and each relay about 730 cells and 288 flip-flops.
