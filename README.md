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
(SIGNOFF PASS on commit d8e8fe4). The top is laid out to GDS, and the
misses that remain are listed in `signoff/pending` and below.
The picture shows the third routed top.

## Targets and results

The table below gives each target of the specification against the measured
figure, with the run and commit that made it. Timing figures are the
sign-off command's, on extracted parasitics, unless marked otherwise. The
runs are recorded in [the run table](runs/runs.rst).

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput, sequential offsets | at least 6.65 flits per cycle | 7.000 | bench `test=workload`, d8e8fe4 |
| Receive pin to SRAM write, farthest slice | at most 6 cycles | 5 in every slice | latency bench, d8e8fe4 |
| Freed queue entry to top credit counter | at most 4 cycles | 2 | latency bench, d8e8fe4 |
| Slice setup at SS, 943 ps, both modes | slack at least 0 | +11.9 ps | slice sign-off, d8e8fe4 |
| Slice hold at SS, TT and FF, both modes | slack at least 0 | +9.0 ps | slice sign-off, d8e8fe4 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | slice sign-off, d8e8fe4 |
| Top setup at SS, 943 ps, func | slack at least 0 | -18.8 ps on three drain 7 data inputs | top_close run 3, 06e5544 |
| Top setup, shift | slack at least 0 | met | top_close run 3, 06e5544 |
| Top hold at FF | slack at least 0 | +5.6 ps | top_close run 3, 06e5544 |
| Flat timing across both levels | slack at least 0 | setup -1.9 ps at SS, hold +6.0 ps at FF | `make flat-timing` on top_close run 3, 24699aa |
| Slice cells | estimate 24,000, ceiling 48,000 | 22,124 synthesized | slice sign-off size check, d8e8fe4 |
| Top own cells | estimate 16,000, ceiling 32,000 | 21,869 synthesized | `make early-top`, 7773112 |
| SLVT share | at most 25% per level | 0% in both levels | `scripts/check_slvt.py` on the final netlists, 8cda74f |
| Slice utilization | 54% at the start | 52.2% routed | slice_route_first run 7, 0caa9aa |
| Plain channels | at most 10 um | 8.64 um | top floorplan, 8cda74f |
| Static IR drop | 1.0% slice, 2.0% top | 0.28% in the slice, top not run | slice sign-off, d8e8fe4 |
| Scan | 8 chains per slice, 4 in the top | 68 chains shift at the top's pins | `make scan-shift-top`, 9acfcc0 |
| Bus plan | routed top matches it | 4 of 15 buses | `make bus-plan-check`, 8cda74f |

## Open items

- The top has had no whole sign-off run. On its third layout the sign-off
  slack check misses functional setup by 18.8 ps on three drain 7 data
  inputs, and flat timing misses setup by 1.9 ps.
- The drain station was changed after the third layout to take the drain
  pins off its clock gate enables. The top's fourth layout, with that change,
  stopped in detailed routing with 46 markers at the crowded spine foot, so
  `make top` on this commit does not yet reach a routed top.
- The bus plan check passes 4 of 15 buses: spine stages climb through the
  drain corridors, and three drain buses come down the spine.
- The top's mutants score 24 of 30 against a bar of 26.
- The protocol models pass only at reduced sizes, which the protocol model
  document lists.

Each miss stands in `signoff/pending` with its figure.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench and mutant checks on both levels, the slice flow through placement
with its equivalence proof, the early sign-off check of both levels, and
the project's own checks (floorplan and scan targets, SLVT share, scan shift,
four-state reset, latency bounds, and each of these once on a bad input). It
prints `N passed, N failed` and exits non-zero on a failure.

Other targets:

| Target | What it does |
|---|---|
| `make slice` | slice from RTL to GDS, abstract and timing views |
| `make top` | top from RTL to the assembled GDS |
| `make signoff` | both levels to GDS, the sign-off command on each, then the project's own checks |
| `make flat-timing` | flat timing of both levels with extracted parasitics |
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
