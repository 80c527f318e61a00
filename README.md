# Pyroxenite-AGE

Pyroxenite-AGE is the receive-side all-gather landing engine of one link
plane of a training accelerator, in ASAP7 at 1.06 GHz (943 ps). Seven
receive ports each deliver a 128-bit flit and its line offset per cycle. The
top (`age_top`) holds per-slice credits, returns link credits and broadcasts
the flits up a central spine to eight mirrored slices (`age_slice`), each
with four 256 x 128 SRAMs. A slice queues each flit, writes it into its bank,
marks an arrival scoreboard and drains finished lines in order on its own
128-bit valid/ready port. An AHB-Lite slave on the fabric clock loads the
region configuration and reads status.

![Routed top, slices in the two outer columns, spine in the middle](doc/images/age_top_route.png)

**The design is not signed off.** The slice passes the whole sign-off
(SIGNOFF PASS on commit f632b45). The top's whole sign-off on commit
e75d7ef passes 28 checks, DRC and LVS among them (on ASAP7 the LVS check
traces metal and vias to the cells' pins), and fails only the static IR
drop, which stands in the pending list as a limit of the sign-off command
itself (see below). The picture shows that routed top.

## Targets and results

The table below gives each target of the specification against the measured
figure, with the run and commit that made it. Timing figures are the
sign-off command's, on extracted parasitics, unless marked otherwise. The
runs are recorded in [the run table](runs/runs.rst).

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, sequential offsets | at least 6.65 flits per cycle | 7.000 | bench `test=workload`, e75d7ef |
| Receive pin to SRAM write, farthest slice | at most 6 cycles | 5 in every slice | latency bench, e75d7ef |
| Freed queue entry to top credit counter | at most 4 cycles | 2 | latency bench, e75d7ef |
| Slice setup at SS, 943 ps, both modes | slack at least 0 | +11.9 ps | slice sign-off, f632b45 |
| Slice hold at SS, TT and FF, both modes | slack at least 0 | +9.0 ps | slice sign-off, f632b45 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | slice sign-off, f632b45 |
| Top setup at SS, 943 ps, both modes | slack at least 0 | +25.7 ps | top sign-off, e75d7ef |
| Top hold at SS, TT and FF, both modes | slack at least 0 | +6.3 ps | top sign-off, e75d7ef |
| Flat timing across both levels | slack at least 0 | setup +15.8 ps at SS, hold +6.3 ps at FF | `make flat-timing` on both sign-off runs, e75d7ef |
| Slice cells | estimate 24,000, ceiling 48,000 | 22,132 synthesized | slice sign-off size check, f632b45 |
| Top own cells | planned 21,656 (first synthesis), ceiling 32,000 | 21,227 synthesized | top sign-off size check, e75d7ef |
| Top outline | about 345 x 600 um | 385.344 x 596.160 um | top floorplan, 574955f |
| SLVT share | at most 25% per level | 0% in both levels | `scripts/check_slvt.py` on the final netlists, e75d7ef |
| Slice utilization | 54% at the start | 52.2% routed | slice_route_first run 7, 0caa9aa |
| Plain channels | at most 10 um | 8.64 um | top floorplan, 574955f |
| Static IR drop, slice | at most 1.0% | 0.28% | slice sign-off, f632b45 |
| Static IR drop, top | at most 2.0% | 3.18% VDD and 3.38% VSS at the slices' single feed nodes (pending, tool); 0.90% VDD and 1.39% VSS at the top's own cells | `signoff run --only power,ir` and `make ir-cells` on its output, b49fa94 on the layout of e75d7ef |
| Power | none | 317 mW at TT (each slice 32.5 mW) | top sign-off, e75d7ef |
| Mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | top sign-off, e75d7ef |
| Coverage, both levels | 90% of lines and branches | 100% | both sign-off runs, e75d7ef |
| Scan | 8 chains per slice, 4 in the top | 68 chains shift at the top's pins | `make scan-shift-top`, e75d7ef |
| Bus plan | routed top matches it | 4 of 15 buses | `make bus-plan-check`, e75d7ef |

## Open items

- Static IR drop at the top. The sign-off command draws each slice's
  current at one node of each of its 0.12 um M5 supply straps, at the
  slice's centre row, so about 1.1 mA runs 4 to 8 um along each strap to
  the nearest M8 stack, and the slices read 3.18% (VDD) and 3.38% (VSS)
  against 2.0%. This stands as a pending item whose reason starts with
  `tool:`. The project's own check, `make ir-cells`, reads the same run's
  voltages at the top's own cells: 0.90% and 1.39%. The whole top run of
  e75d7ef had the VSS bumps in rows of their own between the VDD rows, with
  none in the band, and read 3.58% and 1.97% for VSS.
- DRC at the top ran on 468 of the die's 2,340 windows, the sign-off
  command's own draw, and found nothing beyond the 12 rules that stock
  blocks break too. The other windows were not run.
- The bus plan check passes 4 of 15 buses. Corridor keep-outs, layer rules
  for the drain nets and a placement region for the drain stations in the
  band have each been tried. The spine buses still leave some wires over
  slices 1 and 5, and several drain buses leave their corridors.
- Two of the top's mutants survive, the slice idle term of source 5 and
  the drain select's reset of `read_valid`. Neither can be seen at the top's
  ports, since other logic covers both: the spine station holds its busy
  flag for two cycles after each broadcast, and `read_valid` is cleared again
  while the rest of the slice is still in reset.
- The protocol models pass only at reduced sizes, which the protocol model
  document lists.

The sign-off misses stand in `signoff/pending` with their figures.

## RTL freeze

The RTL was frozen at commit d8e8fe4. A later RTL change needs a reason
from a report, a review finding or a failing test, and is recorded in
[the run table](runs/runs.rst) with that reason. Two have been made since,
both asked for by the top's first whole sign-off:

| Commit | Change | Reason |
|---|---|---|
| a1f22ac | each drain station entry is a register of its own | sign-off's RTL check could not map the two-entry array written on two gated clocks (`$mem_v2`) |
| 21041f8 | the RTL assertions arm after eight edges in reset | gate simulation of the top's synthesized netlist fired the slice's LOAD assertion from a random start, before the real reset arrived |

The second change leaves the slice netlist unchanged, and the sign-off runs
of both levels use the RTL of commit 21041f8.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks on both levels, the slice flow through placement
with its equivalence proof, the early sign-off check of both levels, and
the project's own checks (floorplan and scan targets, SLVT share, scan shift,
four-state reset, latency bounds, and each of these once on a bad input). It
prints `N passed, N failed` and exits non-zero on a failure.

Other targets:

| Target | What it does |
|---|---|
| `make slice` | slice from RTL to GDS, abstract and timing views |
| `make top` | top from RTL to the assembled GDS, with two last ECO rounds on the parasitics of sign-off's own extraction |
| `make signoff` | both levels to GDS, the sign-off command on each, then the project's own checks |
| `make flat-timing` | flat timing of both levels on the parasitics of their sign-off runs |
| `make ir-cells` | static drop at the top's own cells from the top's sign-off run |
| `make bus-plan-check` | the routed top against the bus plan |
| `make model` | the protocol models (outside CI, needs `rumur`) |

`build/` may be a link to a cache folder, and every result is rebuilt from
the committed files.

## Tools

The project needs the `signoff` command, which is the sign-off of the
design, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and
the tool of each step. It also uses OpenROAD (pictures), KLayout (GDS
merge), Verilator (the sign-off bench), Python 3 and Tcl, and `rumur` from
Debian for the protocol models.

## Documents

| Document | Contents |
|---|---|
| [Specification](doc/plan.rst) | the design, with floorplan, clocking and derivations |
| [Interface specification](doc/interface.rst) | ports, registers and the rules at them |
| [Integration notes](doc/integration.rst) | link-layer rules, reset sequencing, insertion delays, hand-off views |
| [Bus plan](doc/bus_plan.rst) | spine and drain buses with widths, stations, layers and slices crossed |
| [Design review](doc/design_review.rst) | review findings and the runs that cover them |
| [Protocol models](doc/protocol_model.rst) | the protocol models, their sizes and what they found |
| [Runs](runs/runs.rst) | the table of runs and a record of each run that decided something |
| [Tool layer](tools/README.rst) | tool versions and the tool of each step |
