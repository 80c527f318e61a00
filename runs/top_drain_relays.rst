=========================================
Top layout with the drain relays (run 1)
=========================================

What was run
------------

``make top-gds TOP_THREADS=8`` from an empty build folder on commit
ee2f36c (RTL with registered drain ports and relays of drains 3 and 7 in
the channel between rows 1 and 2), after ``make views THREADS=8`` for the
slice. Machine: 15 cores, 47 GB. The slice took 2 minutes, the top 48
minutes up to the failure below. No sign-off run was made on this layout.

Figures from the flow's own reports (slow corner, functional mode)
------------------------------------------------------------------

================================ ========= ========= =========================================================
stage                            setup WNS hold WNS  worst path
================================ ========= ========= =========================================================
detailed placement               +31.9 ps  -6.8 ps   scan_en to u_slice_7/scan_en
clock tree                       +17.5 ps  +5.9 ps   spine to u_slice_3/bc_valid[1]
global route                     -468.9 ps +5.7 ps   relay 3 head_q[10] to u_drain_3 entry, one wire of 673 ps
routed, ECO                      -65.0 ps  +7.5 ps   u_slice_3/drain_data[16] to relay 3 head_q[16]
sign-off ECO round 1             -128.2 ps +7.5 ps   relay 3 head_q[23] to u_drain_3 entry
sign-off ECO round 2             -152.8 ps +7.5 ps   relay 3 head_q[30] to u_drain_3 entry
sign-off ECO round 3             --        --        13 shorts left in the relay region; extraction stops (RCX-0577)
================================ ========= ========= =========================================================

Reading
-------

- The relay region in the channel (44 um by 6.5 um per relay) is the most
  congested place of the top: global route reports horizontal congestion
  of up to 36 tracks on 26 around (95-100, 315-324), where the relay's
  284 registers, its selects and its clock gates sit. Nets that leave the
  region detour, which gives the 673 ps wire at global route and the
  misses of both relay hops after routing.
- Each sign-off ECO round adds buffers in the same region and makes the
  hop from relay 3 to drain station 3 worse; the third round's detailed
  route leaves 13 shorts there, so ``make top`` on this commit stops before
  GDS.
- Drains 2 and 6 got no relay: their one-hop slack at placement was 211 to
  223 ps on the layouts of the previous flow, above 5% of the period.

What is open
------------

The relay's place (channel or spine), its area in the channel, and the
ECO round's handling of a round that leaves router markers. None of these
was tried on this commit.
