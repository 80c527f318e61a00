======================================
Pyroxenite-AGE interface specification
======================================

Pyroxenite-AGE (``age_top``) lands the all-gather traffic of one link plane.
Seven receive ports each deliver one 128-bit flit and its line offset per
cycle. Every flit is written into the 128 KB landing buffer of eight slices,
and lines that have arrived without gaps leave in order on one drain port per
slice. An AHB-Lite slave on the fabric clock loads the region configuration
and reads status. This document states everything that is visible at the
ports and registers. It is the reference for the testbench and the reference
model.

1 Clocks and resets
===================

The table below lists the clocks and resets.

=========== ======== ==================================================
Signal      Domain   Description
=========== ======== ==================================================
``clk``     core     943 ps, rising edge
``rst_n``   core     asynchronous, active low, held low across at least 4
                     rising edges of its clock
``hclk``    fabric   2.0 ns, never slower, asynchronous to ``clk``, rising
                     edge
``hresetn`` fabric   active low, asserted at any time, released
                     synchronously to ``hclk``, held low across at least 4
                     rising edges of its clock
=========== ======== ==================================================

Every clocked output changes only after a rising edge of its own clock.
Inputs are sampled on the rising edge of their own clock.

2 Receive ports
===============

2.1 Signals
-----------

Receive port s (s = 0 to 6) carries the flits of the peer that owns source s.

===================== ===== ========================================================
Port                  Dir   Description
===================== ===== ========================================================
``rx<s>_valid``       in    a flit is presented in this cycle
``rx<s>_line[12:0]``  in    line offset o of the flit within the source's transfer
``rx<s>_data[127:0]`` in    the 16-byte line
``rx<s>_credit``      out   one-cycle pulse, returns one link credit
===================== ===== ========================================================

2.2 Link credits
----------------

The link layer keeps one credit count per port and may present a flit only
while its count is above zero. Presenting a flit spends one credit. Every
cycle in which ``rx<s>_credit`` is high returns one credit. The link layer
samples ``rx<s>_credit`` on the rising edge of ``clk`` and may spend the
credit on a flit that it presents from the next cycle on.

After a core reset the link layer must set its count to zero. The engine
returns no credit until the first accepted LOAD after that reset (section
5.3). Starting in the cycle after that LOAD, every port returns 4 initial
credits, one pulse per cycle. A link that spends them at once sees the credit
of its first flit fall on the cycle of the fourth initial pulse, and one of
the two pulses then follows a cycle later, so all pulses are returned within
8 cycles of the LOAD. Later LOADs return no credits.

The engine returns the credit of a flit when the flit leaves the port's
ingress buffer, which holds 4 flits. Without back-pressure the pulse is high
in the second cycle after the flit was presented (two rising edges after the
flit at the pin). A flit that is dropped as a duplicate returns its credit
like any other, so every flit returns exactly one credit, and a port never
holds more than 4 credits on the link side. A link that spends a credit one
cycle after it samples the pulse runs at one flit per cycle.

A flit presented while the core is in reset (from the fourth ``clk`` edge
after ``rst_n`` falls), or before the first LOAD after a core reset, is
ignored and returns no credit. Before that edge a flit is taken and its
credit can still be returned. A flit presented without a credit breaks the
protocol, and its outcome is undefined.

2.3 Landing rules
-----------------

Each source s has a region in the landing buffer. A region is a power-of-two
number of lines S from 32 to 1,024, and its base B is a line number in 0 to
8,191 aligned to S. The region configuration is loaded by a LOAD (section 5).
The regions of the seven sources must not overlap. Overlapping regions are a
software error, and the data of the lines that share buffer space is then
undefined.

A flit of source s with offset o goes to slice k = o[2:0]. Its slice line
number is n = o[12:3], and line numbers run on modulo 1,024. Inside slice k,
the region of source s is a ring of R = S/8 slots. The flit lands in ring
slot n mod R. Each slice keeps, for each source, a drain pointer d, the
slice line number of the next line to leave that source's ring. After a core
reset and after every accepted LOAD, every drain pointer is 0.

When a flit reaches the head of its queue, the distance D = (n - d) mod 1,024
decides its outcome.

=================== ==================================================================
Distance            Outcome
=================== ==================================================================
D < R               The slot belongs to line n. If line n has already landed and
                    not drained, the flit is a duplicate. Otherwise the flit is
                    written and line n is marked.
R <= D < 512        The slot still belongs to an earlier line, n - R or older,
                    that has not drained. The flit waits at the head of its queue
                    until the drain pointer has moved far enough, and its credit
                    waits with it.
512 <= D            Line n has already drained. The flit is a duplicate.
=================== ==================================================================

A duplicate is dropped. Its credit returns, and the DUP_COUNT register of
its source counts it. The data of the line that is already stored is kept.

A flit that waits blocks the flits behind it from the same source to the same
slice, and through the per-slice credits it can, in time, stop the whole
port. It never blocks another source. The link layer must therefore keep its
replay distance below the region: for each source, it must not present
offset o before every offset up to and including o - S has been presented
once. A flit of offset o can only wait for the line of offset o - S, so with
that rule the line it waits for is always ahead of it, every waiting flit is
released by the drain, and the engine cannot deadlock while the drain ports
make progress. The weaker rule "every offset below o - S" deadlocks: offset
S can then arrive before offset 0, wait at the head of its queue, and hold
offset 0 in the ingress buffer behind it. A replayed copy must not lag the
lowest offset that has not yet been presented by more than S, so that its
line number cannot be taken for a later lap.

2.4 Throughput and latency
--------------------------

With sequential offsets on all seven ports, regions of 1,024 lines and every
drain port ready, the engine accepts at least 6.65 flits per cycle (95% of
7) in steady state. Without contention, a flit is written into the SRAM of
its slice at most 6 rising edges after it is presented at the pin, in every
slice. A freed queue entry reaches the top's per-slice credit counter at most
4 edges later. Both bounds are internal and are measured by the latency
bench, not at the ports.

3 Drain ports
=============

3.1 Signals
-----------

Drain port k (k = 0 to 7) delivers the lines of slice k.

======================== ===== ====================================================
Port                     Dir   Description
======================== ===== ====================================================
``drain<k>_valid``       out   a line is presented
``drain<k>_src[2:0]``    out   source s of the line, 0 to 6
``drain<k>_line[12:0]``  out   offset o of the line, whose bits [2:0] equal k
``drain<k>_data[127:0]`` out   the line as it arrived
``drain<k>_ready``       in    the NoC bridge accepts the line in this cycle
======================== ===== ====================================================

A line is transferred in a cycle in which both ``drain<k>_valid`` and
``drain<k>_ready`` are high at the rising edge. While ``drain<k>_valid`` is
high and ``drain<k>_ready`` is low, ``drain<k>_valid``, ``drain<k>_src``,
``drain<k>_line`` and ``drain<k>_data`` hold their values. The port can
transfer one line per cycle. ``drain<k>_ready`` may be driven low for any
number of cycles and may depend on nothing else. The drain outputs are timed
with 470 ps of output delay and ``drain<k>_ready`` with 470 ps of input
delay, both from the mean clock arrival at the drain stations' registers.

3.2 Order
---------

A line leaves once it and every earlier line of the same source in the same
slice have landed. For each slice and source, lines leave in offset order,
each exactly once, with the data of the flit that was written for them.
Between sources of one slice the order is free, and so is the order between
slices. A line stays in the engine until it is accepted at the drain pin,
however long the drain is stalled. The offsets that a drain port gives run
on modulo 8,192 in steps of 8.

3.3 Latency
-----------

While the drain path is not stalled, a line is valid at drain port k 3
edges after the edge at which slice k issues its SRAM read, or 4 edges for
drain ports 3 and 7, whose lines pass a relay in the row channel below
their slice. The
SRAM samples the read at the edge after the issuing edge. The requirements bound no drain latency, so this figure is given
for integration only and is not a limit of the port.

3.4 Chunks
----------

A chunk of source s is an aligned block of C offsets, with C a power of two
from 64 to 1,024 lines, set by the CHUNK register. The chunk is complete
when every one of its C lines has been accepted at its drain pin. The
CHUNK_COUNT register of the source then counts it. Chunks of one source are
counted in offset order, since every slice drains in offset order.

4 AHB-Lite slave
================

4.1 Signals
-----------

The slave follows AMBA 3 AHB-Lite. All signals are on ``hclk``.

==================== ===== ============================================
Port                 Dir   Description
==================== ===== ============================================
``hsel``             in    slave select
``haddr[11:0]``      in    byte address
``htrans[1:0]``      in    transfer type, NONSEQ and SEQ start a transfer
``hwrite``           in    write
``hsize[2:0]``       in    transfer size, only 32 bits (2) is accepted
``hburst[2:0]``      in    ignored
``hprot[3:0]``       in    ignored
``hmastlock``        in    ignored
``hwdata[31:0]``     in    write data, in the data phase
``hready``           in    previous transfer has ended
``hrdata[31:0]``     out   read data
``hreadyout``        out   low to insert a wait state
``hresp``            out   1 for ERROR
==================== ===== ============================================

A transfer starts in a cycle in which ``hsel``, ``hready`` and ``htrans[1]``
are high. CHUNK and REGION<s> answer with no wait state. A write to CTRL
takes at least one wait state, because LOAD is known only in the data phase.
A write to CTRL with LOAD set, and a read of a status register, insert wait
states while the clock-domain handshake runs and end within 10 ``hclk``
cycles of their start. An ERROR takes two cycles, the first with
``hreadyout`` low and ``hresp`` high, the second with both high, as AHB-Lite
requires. ``hrdata`` is 0 in every cycle that does not end an OKAY
read.

4.2 Responses
-------------

The table below gives the response to each kind of transfer.

=========================================================================== ==========================
Transfer                                                                    Response
=========================================================================== ==========================
read or write of a configuration register                                   OKAY, no wait state
read of CTRL                                                                OKAY, 0, no wait state
``hsize`` other than 2, or ``haddr[1:0]`` not 0                             ERROR, no wait state
address that holds no register                                              ERROR, no wait state
write to a status register                                                  ERROR, no wait state
write to CTRL with LOAD set, accepted                                       OKAY after wait states
write to CTRL with LOAD set, refused                                        ERROR after wait states
write to CTRL with LOAD set, in progress when ``rst_n`` falls               ERROR, or OKAY (section 6.1)
write to CTRL with LOAD clear                                               OKAY, one wait state
read of a status register, core out of reset                                OKAY after wait states
read of a status register that starts with ``rst_n`` low, or whose snapshot ERROR
the core had not taken when it entered reset
=========================================================================== ==========================

A transfer that ends in ERROR changes no register. A status read ends OKAY
only with a snapshot that the core took while out of reset. If ``rst_n`` is
low when the read starts, or the core enters reset before it takes the
snapshot, the read ends in ERROR. If the core reset starts after the
snapshot was taken, the read ends OKAY or ERROR, and either is correct. A
status read or a LOAD never waits for a core that is in reset. Each ends
within 8 ``hclk`` cycles after ``rst_n`` falls, or after its start if
``rst_n`` is already low.

5 Registers
===========

5.1 Map
-------

Registers are 32 bits wide at word addresses. Configuration registers live
in the fabric domain and are staged there. The core uses a copy that a LOAD
takes. Status registers live in the core domain and are read through a
snapshot.

========= ============== ====== ===================================================
Address   Name           Access Fields
========= ============== ====== ===================================================
0x000     CTRL           W      [0] LOAD, reads as 0
0x004     CHUNK          RW     [3:0] CHUNK_LOG2, chunk of 2^CHUNK_LOG2 lines
0x010+4s  REGION<s>      RW     [12:0] BASE, [18:16] SIZE, region of 32 << SIZE lines
0x100     STATUS         R      [0] IDLE, [1] LINK_ENABLED
0x110+4s  CHUNK_COUNT<s> R      [15:0] completed chunks of source s
0x130+4s  DUP_COUNT<s>   R      [15:0] duplicates dropped of source s
========= ============== ====== ===================================================

Unused bits read as 0 and are ignored on write. Source s runs from 0 to 6.

5.2 Configuration registers
---------------------------

CHUNK and REGION<s> are staging registers without reset. They hold their
values through both resets and read back what was last written. After power
up they are undefined until written. The core takes their values only at an
accepted LOAD.

A BASE below the region's alignment is used with its low bits cleared
(``BASE & ~(S - 1)``). A SIZE of 6 or 7 acts as 5 (1,024 lines). A
CHUNK_LOG2 below 6 acts as 6, and above 10 as 10. Read-back returns the
value as written, not as used.

5.3 LOAD
--------

A write of CTRL with LOAD set asks the core to take the staged
configuration. The core accepts the LOAD only while it is out of reset and
idle. Idle means that no flit is held anywhere in the engine (ingress
buffers, spine, slice input registers and queues), and that no line has
landed and not yet been accepted at its drain pin, including lines whose
earlier lines are still missing.

An accepted LOAD, in the core domain:

* copies CHUNK and every REGION<s> into the core's configuration,
* sets every drain pointer to 0, clears every CHUNK_COUNT<s> and DUP_COUNT<s>,
* if it is the first accepted LOAD since the core reset, sets LINK_ENABLED
  and returns 4 credits on every receive port (section 2.2),

and the write ends OKAY. A refused LOAD changes nothing and ends in ERROR.

The fabric side and the core side use a four-phase request and acknowledge
handshake, with the staged values held stable while the request is high. A
core that leaves reset acts on a request only after it has seen the request
low, so a request that was raised before or during a core reset is never
taken. The fabric side starts a new request only after it has seen the
acknowledge low.

5.4 Status registers
--------------------

A status read takes a snapshot of the addressed register in the core domain
and returns it. The value is one that the register held at some cycle
between the start and the end of the transfer.

STATUS.IDLE is 1 when the core is idle as defined for LOAD.
STATUS.LINK_ENABLED is 1 from the first accepted LOAD after a core reset until the
next core reset. CHUNK_COUNT<s> and DUP_COUNT<s> count up by one for each
completed chunk and each dropped duplicate, wrap at 2^16, and are cleared by
a core reset and by an accepted LOAD. A count takes its event at most 4
``clk`` cycles after the line is accepted at its drain pin or the duplicate
is dropped.

6 Resets
========

6.1 Core reset alone
--------------------

The core domain enters reset at the fourth rising edge of ``clk`` after
``rst_n`` falls, because ``rst_n`` passes a two-stage synchronizer and a
distribution register, and up to that edge the ports work normally. It stays
in reset while ``rst_n`` is low and for up to 8 cycles after it rises. In reset, every receive port ignores its flits and
returns no credits, every drain port holds ``drain<k>_valid`` low, and the
AHB slave answers status reads with ERROR. A core reset empties every buffer,
queue and scoreboard, so that the data of landed lines is lost, sets every
drain pointer to 0, clears the status counters and LINK_ENABLED, and
withholds link credits until the next accepted LOAD. The core's copy of the
configuration is kept. The fabric domain is not disturbed, and configuration
registers read back as before.

A LOAD that is in progress when ``rst_n`` falls ends in ERROR, or OKAY if
the core took it before it entered reset. An OKAY then ends within 4
``hclk`` cycles after ``rst_n`` falls, because the slave sees ``rst_n``
through a two-flop synchronizer. Either way the reset clears LINK_ENABLED
and withholds the credits, and software repeats the LOAD after the reset.
After an ERROR the core may or may not have taken the staged configuration,
and since it takes the staged values in either case, the repeated LOAD gives
the same result. A LOAD or status read that starts while ``rst_n`` is low
ends in ERROR, and one that starts less than 8 ``clk`` cycles after
``rst_n`` rises may. One that starts 8 ``clk`` cycles or more after
``rst_n`` rises is served.

6.2 Fabric reset alone
----------------------

A fabric reset returns the AHB slave and the handshake control to their
reset values. The staging registers keep their values, and the core domain
goes on landing and draining traffic with the configuration that it holds.
The slave's outputs are idle (``hreadyout`` high, ``hresp`` OKAY, ``hrdata``
0) from the second ``hclk`` edge after ``hresetn`` falls, and its state is
reset from the third, because the assertion passes a two-stage
synchronizer. The reset ends at the first ``hclk`` edge at which ``hresetn``
is high. A transfer in the first cycle after ``hresetn`` rises is accepted.
A LOAD that is cut off by a fabric reset may or may not be taken by the
core, and it always takes the staged values. An AHB transfer that is in
progress when ``hresetn`` falls may complete in the two cycles before the
reset takes effect, or be lost, and a staging register that it writes then
holds either its old or its new value, never a mixture.

6.3 Scan
--------

``scan_en`` high selects scan shift. ``scan_in[67:0]`` and ``scan_out[67:0]``
are the 68 chain ends. They have no function while ``scan_en`` is low, and
``scan_en`` must be low in functional operation. Chains 0 to 3 belong to the
top and chains 4 + 8k to 11 + 8k to slice k.
