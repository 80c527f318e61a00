============================
Pyroxenite-AGE design review
============================

The architecture of Pyroxenite-AGE was reviewed before design work by
reviewers who had only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets and reported the faults that they
could show, each with its failing case. The plan was then fixed. The changes
to the interface that followed were reviewed in the same way. This document
keeps the result.

Bench runs are named by their plusargs (``test=NAME``). Cases that the
testbench cannot show, such as timing and placement, name the run that
covers them, and the runs folder keeps its record. Every bench run named
below passes on the RTL of the first full layout.

1 Review of the architecture
============================

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All seven sources start together with aligned bases. Writes take all
       four banks in the arrival cycle and three in the next, so the single
       drain port has 7 slots for 7 lines in 8 cycles. After one 40-cycle
       drain stall or one late replay the backlog does not clear. A cycle
       model gave a 93.6% drain rate with 2% ready bubbles.
     - high
     - The drain read takes its bank first and writes use the other three. A
       write waits at most two cycles, which the per-slice credit loop with
       ``QUEUE_DEPTH`` = 2 covers, and the design uses 3.
     - ``test=stall``, ``test=replay``, ``test=workload``
   * - R2
     - Region of 32 lines with the drain stalled for 48 cycles. Flits that
       ran a region ahead were dropped as overruns, but their slice credit
       returned only at an SRAM write, so the top's per-slice credit stayed
       at 0 and all seven links hung. A replayed duplicate did the same.
     - high
     - A flit whose slot still holds an undrained line waits at its queue
       head, so the back-pressure reaches the link through the credits. Only
       duplicates are dropped, at the queue head, and each flit returns one
       slice credit. The link's largest replay distance must be below the
       region.
     - ``test=stall``, ``test=duplicate``, deadlock check of the message
       model, which passes at a reduced size (one source, two link credits)
   * - R3
     - Ring full with the drain stalled. Line 4 of a 4-line ring found bit 0
       still set by undrained line 0, so the head pointer ran on past
       unwritten rows and reported chunks that had not arrived.
     - high
     - A slot is written only while the line is less than a region ahead of
       the drain pointer, and lines are marked at the SRAM write.
     - ``test=full_ring``, slice pipeline model, which passes at two
       sources, a ring of two lines and one queue entry
   * - R4
     - The PDK's SRAM model ORs each write into the old word and drives X on
       its output when not enabled. After the first region wrap the drain
       returned the OR of two lines.
     - medium
     - The SRAM wrapper is simulated with the project's model of the macro,
       in which a write replaces the word. Read data is registered in the
       cycle after the read.
     - ``test=workload`` and each run that wraps a region on RTL, and the
       netlist runs of the bench in the slice's sign-off
   * - R5
     - ``hresetn`` rises and the master's first transfer is sampled two edges
       later. A two-stage synchronizer still held the slave in reset, and the
       write ended OKAY but was lost.
     - medium
     - The fabric reset is released at the first ``hclk`` edge with
       ``hresetn`` high, which AHB deasserts synchronously and which is timed
       as an AHB input.
     - ``test=fabric_reset``
   * - R6
     - A fabric reset during a LOAD cleared the staging registers while the
       core copied them. A core reset during a status snapshot returned zeros
       with OKAY.
     - medium
     - The staging and holding registers have no reset, only the handshake
       control does. A status read whose snapshot the core had not taken
       when it entered reset ends in ERROR, within 8 ``hclk`` cycles.
     - ``test=handshake_reset``
   * - R7
     - The peers start the next all-gather before this chip's LOAD. The new
       offset 0 was judged against the old pointers and dropped or stranded,
       and a flit still in S0 escaped the idle test.
     - medium
     - Offsets run on across transfers, so a LOAD is needed only to change
       regions, and software stops the peers first. The idle test covers the
       capture registers, S0 and the slice input registers.
     - ``test=load``
   * - R8
     - The register list of the plan held 9,230 top flip-flops against an
       estimate of 8,900, and about 20,000 cells against 16,000.
     - medium
     - The capture register is one of the four ingress entries, and the
       second spine station is removed (R9). The first synthesis settles the
       count against the ceiling of 32,000 cells.
     - first synthesis of the top, 21,656 own cells and 8,641 registers
   * - R9
     - Row 3 is reached from S0 in about 525 ps, so a second spine station
       spent one edge of the 6-cycle write bound and 994 flip-flops for no
       timing need.
     - low
     - All rows take the broadcast from S0. The write is issued at edge 5,
       and the spare edge is held for a station if routed timing needs one.
     - latency bench, 5 edges to the write in every slice; flat timing of
       the routed top, which still misses (listed as pending)

2 Review of the interface changes
=================================

The second review found the four cases below. Each fix is part of the
Pyroxenite-AGE interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - A short core reset arrives while a LOAD request is high. The bus ends
       the LOAD in ERROR, but the core leaves reset, still sees the request
       high and loads the staged configuration. A toggle handshake, or a
       reset of the fabric side, could likewise start a load that nobody
       requested.
     - high
     - Four-phase handshake. After a core reset the core acts on a request
       only after it has seen the request low. The fabric drops a failed
       request and starts another only after it has seen the acknowledge
       low.
     - ``test=handshake_reset``, ``test=core_reset``
   * - R11
     - ``hresetn`` falls between two ``hclk`` edges while a REGION write
       completes. The asynchronous assertion can corrupt a staging register,
       which keeps the wrong value through the reset.
     - medium
     - The fabric logic is reset only while both ``hresetn`` and its two-flop
       synchronized copy are low. Assertion is then synchronous, and release
       still takes effect in the first cycle.
     - ``test=fabric_reset``; the crossing check accepts the raw
       ``hresetn`` path on its written reason only
   * - R12
     - A line lands behind a gap in its slice. No flit is in flight and the
       drain outputs are empty, so the top accepts a LOAD, which resets the
       drain pointers over the undrained line.
     - high
     - Each slice drives a registered ``idle`` output, high only when its
       input register, queues, scoreboard, read pipeline and drain output
       are empty. The top accepts a LOAD only with ``idle`` high from all
       eight slices.
     - ``test=load``
   * - R13
     - The last line of a chunk leaves its slice and waits in a stalled
       drain station. The slice's chunk-done pulse makes CHUNK_COUNT count
       the chunk before the line is delivered.
     - high
     - The end-of-chunk flag ``drain_chunk_end`` travels with the line
       through the drain station. The chunk counts when that line is
       accepted at the drain pin, and the slice has no chunk-done port.
     - ``test=chunk``

3 Rejected fault
================

One suspected fault was shown not to be one. It is kept below with its
reason.

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - Suspected fault
     - Reason for no fix
     - Covered by
   * - The whole clock insertion delay, about 480 ps, was charged to the
       drain and credit outputs, which then came out 215 ps short of their
       budgets.
     - Port budgets count from the mean clock arrival at the port registers,
       so only the spread between those registers and the derate on the
       clock path count. The registers of each interface must lie within 5%
       of the period of each other, and the integration notes give their
       insertion delay.
     - port budget and port-register skew checks at sign-off on the routed
       top, whose clocks check passes with 19.7 ps of port skew

4 Findings of the protocol models
=================================

The protocol models found the two cases below in the interface as first
written. Both were fixed in the interface specification before the RTL
relied on them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The link rule allowed offset o once every offset below o - S had
       been presented, so offset S could arrive before offset 0. It waited at
       its queue head for the slot of line 0 and held offset 0 in the
       ingress buffer behind it, and the engine deadlocked after 15 events.
     - high
     - The link presents offset o only after every offset up to and
       including o - S, so the line a flit waits for is always ahead of it.
     - message model; ``test=replay`` at the largest allowed distance
   * - M2
     - A core leaving reset saw the LOAD request low only because its
       synchronizer had not yet passed the request, and then took a request
       raised before the reset.
     - medium
     - The core's request synchronizer has no reset, so the request seen
       after a core reset is the fabric's true level.
     - message model; ``test=handshake_reset``

5 Review of the outline change
==============================

The slice was narrowed to start at 54% utilization, which narrowed the top,
and the slice's port budgets were set per port group with a delay in front
of the row 0 slices' clock. The change was reviewed by one reviewer who had
no part in it and had only the requirements and the specification. The
findings are listed below, with the runs recorded in the runs folder
(slice floorplan and top on the new outline).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The logic strips between the banks are 12 um, under the 14 um below
       which, as the specification stated, a row beside a macro gets no tap
       cell, so the strip rows would be untapped or lost.
     - high
     - No change to the strips. The 14 um limit is the top flow's own
       setting for the pieces of row at the die edges, not a limit of the
       tap insertion. Every strip row of the slice has a tap cell at each
       end (650 tap cells in each strip), and the specification now says
       so.
     - tap cells counted in the slice's floorplan; sign-off DRC of the
       slice
   * - O2
     - The west channel's 71% track use counts only the 940 port nets
       beside the bank row. Bank 0 faces the same channel, and its 267
       nets raise the use to about 91% where they all cross.
     - medium
     - The figure is corrected in the run record. The channel routes: the
       router's later passes left no gcell edge short of tracks and the
       detailed route closed with no violation. Mirroring pairs of banks to
       share a strip was not needed.
     - slice floorplan, try A; sign-off routing check of the slice
   * - O3
     - With 550 ps on every slice output, the drain, credit and status
       outputs of row 3 miss by up to about 100 ps, because the trunk
       clocks row 3 about 106 ps after the band. The specification also
       said that the clock taps were balanced per row, against its own
       clocking section.
     - high
     - Output budgets of 630 ps (drain), 600 ps (credit) and 580 ps (status),
       and the specification's budget section rewritten with the row lag.
       Balancing all rows to one arrival was not taken, because the
       broadcast to rows 2 and 3 relies on their later clock.
     - ``make port-budgets`` on the routed top, every group and placement
   * - O4
     - Scan data out in the functional mode cannot hold 550 ps from the
       northern rows, whose scan outputs run without a station to the foot
       of the spine.
     - low
     - 600 ps for scan data out in the functional mode, and 3.8 ns for scan
       data in and out in shift mode.
     - ``make port-budgets`` on the routed top

The reviewer also worked these cases and found no fault: the broadcast into
row 3 at 600 ps, the inputs and outputs of row 0 behind the chain of three
delay buffers that the specification gave at the time (the top is built
with four, and ``make port-budgets`` on the routed top covers the chain as
built), input hold at rows 2 and 3 with a minimum of 0 ps, the bumps and the
top's VSS drop on the narrower die (estimated at 1.9% against 2.0%), the pin
and track counts of both outlines, the fill of the south band, and the
slice's start utilization.

6 Review of the drain path change
=================================

Every drain output was moved onto a register of the drain station, and the
drain buses of slices 3 and 7 gained a relay halfway to the band. The change
was written into the specification first and reviewed by one reviewer who
had no part in it and had only the requirements and the specification. The
reviewer worked the handshake cycle by cycle at full rate and with the port
stalled for one and for three cycles, a core reset and a LOAD with lines in
a relay, the chunk count bound, the channel's area at a relay and each hop's
timing at SS with the row lag. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The slice issued a read "only when the skid buffer can take it". Read
       as the buffer's own ready, a read issued in the cycle before the
       buffer fills loses its line, because the macro's output is valid for
       one cycle only. Read from registered state alone, the rule gives 3
       lines in 4 cycles.
     - medium
     - The specification now gives the slice's rule as built: a registered
       count of 4 free places, taken by a read issue and returned one edge
       after a line leaves the drain port. It covers the four cycles from a
       read to the return of its place, so the slice drains one line per
       cycle and ``drain_ready`` does not reach the read issue.
     - ``test=stall`` (one line per cycle over every backlog),
       ``test=drain_backpressure``, ``test=workload``
   * - D2
     - A LOAD accepted while the chunk end of the last accepted line is
       still on its way to the chunk tracker would clear the counts before
       the report lands, and leave a count of 1 behind.
     - medium
     - No change to the design. The specification now gives the edges: a
       line accepted at edge E is counted by the tracker at E + 3, and a
       LOAD's clear reaches the tracker at E + 4 at the earliest.
     - ``test=chunk`` (the count at each chunk end, and a LOAD swept
       against the last chunk end of a region down to acceptance at
       E + 3, which leaves no count behind)
   * - D3
     - The skid register's rule let it take the same line as the output
       register, which would deliver that line twice.
     - low
     - The specification now says that the skid register holds a line only
       when a line is accepted while the output register's line does not
       leave. The relay's assertions check that the skid is empty while
       ready is high and that no line enters a full relay.
     - ``test=drain_backpressure``, relay assertions in every bench run
   * - D4
     - The relays' clock was not defined, and the hold of the relay's ready
       into slice 3 depends on it.
     - low
     - The relays are sinks of the top's own tree, balanced with the band
       registers. Their arrival is given in the integration notes.
     - top sign-off hold at FF, flat timing
   * - D5
     - The one-hop slack of drain 3 worked out at about 158 ps from the
       specification's figures, so the reason for the relays rested on no
       measured figure.
     - low
     - The measured figures are now cited: on the layout of release 1.0
       drain 3's outputs missed by 70.8 ps, and with its wires held in their
       corridors its valid reached the station 34 to 91 ps late, because
       the wire across three row channels took 357 ps. The placed slack of
       drains 2 and 6 decides their relays.
     - top runs on the drain path change
   * - D6
     - The chunk bound still named "about 5" lines ahead of the pin next to
       the new figure of 8.
     - low
     - The old figure was removed.
     - none (text)
   * - D7
     - The slice's share on its drain outputs was given as 287 ps, where
       943 − 630 − 28 gives 285 ps.
     - low
     - Corrected to 285 ps.
     - ``make port-budgets``
   * - D8
     - The drain latency held only while the drain path is not stalled,
       which the interface specification did not say.
     - low
     - The condition was added.
     - ``make latency``
   * - D9
     - The top's planned flip-flops and cells predated the relays, which
       add about 570 flip-flops.
     - low
     - The sizes table gives the synthesis with the relays: 23,313 cells
       and 9,409 flip-flops.
     - top synthesis

The reviewer also worked these cases and found no fault: the relay and
station at full rate from the first cycles after reset and with the port
stalled for one and for three cycles (no loss, no repeat, order kept), a
line between two registered empty flags at a LOAD, a core reset with lines
in a relay, the chunk count bound of 267 lines (34 chunk ends, counts of 6
bits), the drain latency, the channel's area at a relay (about 150 um² over
about 30 um of the 8.64 um channel) and the timing of both hops. The relays
were reviewed in the channel between rows 1 and 2. Layout runs later moved
them to the channel between rows 2 and 3, whose area is the same and
which no other drain bus crosses, and the hop timing there is taken from
the layout runs. The
reviewer noted as unstated the input delay of ``drain<k>_ready``, now given
in the interface specification, and the reset value of each ready register,
now given in the specification.

7 Review of the drain ready change
==================================

Release 1.1's top sign-off missed setup at the clock gates of drain
station 3, which took ``drain<k>_ready`` on their enables. The change takes
the pin off every clock gate enable of the stations (specification, section
2.6). It was written into the specification and the RTL first and then
reviewed by one reviewer who had no part in it, with the requirements, the
specification and the RTL. The reviewer worked each case cycle by cycle and
ran a scratch simulation of a relay, a station and a stalling sink over
about 11,700 lines with random stalls and resets, with no line lost,
repeated or reordered. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first version enabled every skid register by ``ready`` alone, so
       at full rate the relays' skid registers clocked in every cycle
       although their enable took no port and gained no timing.
     - medium
     - The relays keep their enable of ``ready`` and a held output
       register. Only the stations, behind the pin, take ``ready`` and a
       valid output register.
     - top bench, sign-off power
   * - R2
     - The stations' skid registers clocked in every cycle while ``ready``
       was high, also with an empty output register.
     - low
     - Enabled by ``ready`` and a valid output register, both registers.
     - top bench
   * - R3
     - The specification's new rule said that no clock gate enable depends
       on the sink's ready, which the relays' output registers break.
     - low
     - The rule now names the drain pin alone and states the relays' gate.
     - none (text)
   * - R4
     - The rule's reason gave a run figure and said that the budget cannot
       pay a gate's early clock, although drains 5 and 6 passed by 16 to
       18 ps.
     - low
     - Reworded. The run figures stay in the run record.
     - none (text)
   * - R5
     - ``drain<k>_ready`` now drives 142 hold selects and no figure of its
       setup at SS or hold at FF was yet given.
     - low
     - Both are read from the top's sign-off run of the change.
     - top sign-off slack

The reviewer found no fault at full rate, with the sink stalled for one and
for three cycles from an empty and from a just-filled skid register, with
``ready`` falling in the cycle of an accept, with a reset in a stall with
lines in both registers, with the unreset data registers after reset, or in
scan shift, after which a reset restores the valid flags and ``ready``.
