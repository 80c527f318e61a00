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

Release 1.2 is commit c4a0633, built and judged by one `make signoff` from
a clean clone ([release record](runs/release_1_2.rst)), and **both levels
are signed off**: the whole sign-off run of the slice and that of the top
end SIGNOFF PASS. The top is laid out with the drain corridor regions and
the drain rows' own routes (`TOP_DRAIN_CORRIDORS=1`, the flow's default
from commit eec9a85), and the routed top matches the bus plan (15 of 15
buses). Every check of the project passes, flat timing across both levels,
the slice port budgets and the bus plan among them. Commit c4a0633 holds
the design and flow of commit eec9a85, whose own run failed the record
check alone because the recorded figures were still release 1.1's, and it
builds the same layout. The picture shows the routed top of release 1.2.
Release 1.1 is commit aefa25f ([release record](runs/release_1_1.rst)),
whose two levels are signed off, and release 1.0 is commit 71a72fc
([release record](runs/release.rst)). Both stay buildable as they are.

## Targets and results

The table below gives each target of the specification against the figure
of the release 1.2 run on commit c4a0633, unless another run is named. Timing
figures are the sign-off command's, on extracted parasitics. The runs are
recorded in [the run table](runs/runs.rst).

| Target | Bound | Measured | Run |
|---|---|---|---|
| Sustained throughput, sequential offsets | at least 6.65 flits per cycle | 7.0 | bench `test=workload` in both sign-off runs |
| Receive pin to SRAM write, farthest slice | at most 6 cycles | 5 in every slice | `make latency` |
| Freed queue entry to top credit counter | at most 4 cycles | 2 | `make latency` |
| Slice setup at SS, 943 ps, both modes | slack at least 0 | +11.7 ps | slice sign-off |
| Slice hold at SS, TT and FF, both modes | slack at least 0 | +10.0 ps | slice sign-off |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | slice sign-off |
| Top setup at SS, 943 ps, both modes | slack at least 0 | +11.9 ps | top sign-off |
| Top hold at SS, TT and FF, both modes | slack at least 0 | +1.9 ps | top sign-off |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS | top sign-off |
| Flat timing across both levels | slack at least 0 | setup +12.2 ps at SS, hold +2.0 ps at FF, shift met | `make flat-timing` |
| Slice cells | estimate 24,000, ceiling 48,000 | 22,207 synthesized | slice sign-off |
| Top own cells | planned 21,656 (first synthesis), ceiling 32,000 | 24,504 synthesized | top sign-off |
| Slice utilization | 54% at the start | 53.98% | `make floorplan-check-slice` |
| Slice outline | at most 19,500 um2 | 138.24 x 129.6 um, 17,916 um2 | slice sign-off goals |
| Top outline | at most 221,500 um2 | 347.328 x 596.160 um, 207,063 um2 | top sign-off goals |
| Plain channels | at most 10 um | 8.64 um | top floorplan |
| SLVT share | at most 25% per level | 0% in both levels | `make slvt-check` |
| Static IR drop, slice | at most 1.0% | 0.21% | slice sign-off |
| Static IR drop, top | at most 2.0% | 0.87% VDD, 1.45% VSS at the top's own cells; 1.73% at the slices' pins in sign-off | top sign-off; `make ir-cells` |
| Static IR drop, both levels | at most 3% | 1.42% VDD, 1.61% VSS at the stacks | `make ir-levels` |
| Power | none | 316.5 mW at TT (each slice 32.7 mW) | top sign-off |
| Mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | top sign-off |
| Coverage, both levels | 90% of lines and branches | 100% | both sign-off runs |
| Scan | 8 chains per slice, 4 in the top | 68 chains shift at the top's pins | `make scan-shift-top` |
| Slice port budgets in all eight placements | no miss | no miss, worst margin +15.3 ps | `make port-budgets` |
| Bus plan | routed top matches it | 15 of 15 buses | `make bus-plan-check` |

## Open items

- The top's hold margin is thin: +1.9 ps at FF on a scan link between two lanes of spine station 0, which held +2.2 ps on release 1.1. The top's margins per
  path class are given in the release record.
- The hold repair of the corridor flow adds about 2,600 buffers on the
  routes, where release 1.1's added 159, while its clock tree stage adds
  fewer. The final layout holds fewer hold buffers than release 1.1's
  (run table), and the cause of the shift was not found.
- The slice budget views (`make TOP_BUDGET_VIEWS=1`) are not used by the
  release, and no whole sign-off has been run on a layout repaired against
  them ([run record](runs/top_budget_views.rst)).
- DRC ran on sampled windows only: the top was judged on 420 of its 2,100
  windows of 10 um in each run and on about 965 over five draws, and the
  slice on 83 of its 182 windows over five draws, on the layouts of release
  1.2, with no violation beyond the rules that stock blocks break (release
  record, section 6).
- Two of the top's mutants survive, because the ports cannot show them.
  The slice asserts the invariants that they break (see the RTL freeze
  below).
- The protocol models pass only at reduced sizes, which the protocol model
  document lists.
- All power and IR figures count the SRAMs at their estimated 3 mW.
- No bench run can fail with the relays left out of the idle test,
  because no port can show the difference. A relay holds a line while its
  station is empty only for the one cycle after it takes the line from
  its slice, since an empty station's registered ready is high. The edge
  at which the relay's empty flag, registered once, would clear the
  core's idle register is the edge at which the slice's idle, registered
  in the slice and again in the core, clears it for that line, and later
  edges see the station's flag. With the relay term removed from the RTL,
  every bench run gives the same output.

## RTL freeze

The RTL was frozen at commit d8e8fe4. A later RTL change needs a reason
from a report, a review finding or a failing test, and is recorded in
[the run table](runs/runs.rst) with that reason. Five have been made since:

| Commit | Change | Reason |
|---|---|---|
| a1f22ac | each drain station entry is a register of its own | sign-off's RTL check could not map the two-entry array written on two gated clocks (`$mem_v2`) |
| 21041f8 | the RTL assertions arm after eight edges in reset | gate simulation of the top's synthesized netlist fired the slice's LOAD assertion from a random start, before the real reset arrived |
| 26394eb | assertions that a broadcast valid clears the slice's idle at the next edge and that an edge in reset empties the drain read pipeline | two mutants of the top survive that the ports cannot show, so the invariants that they break are stated and checked in every bench run |
| f1c45c1 | drain station drives every drain port from a register (two-entry skid buffer), and relays (two-entry skid buffers with a registered ready) stand on drains 3 and 7 | release 1.0's top sign-off: -70.8 ps at SS on drain 3's outputs through the station's output select, and drain 3's one-cycle hop from slice 3 to the band 34 to 91 ps short |
| b1db05c, ad70a72 | `drain<k>_ready` reaches no clock gate enable in the drain stations: the station's output register holds its line by a select on the free clock, and its skid register is enabled by its registered ready and a valid output register (the relays keep their gates) | release 1.1's top sign-off: -82.5 ps at SS from `drain3_ready` to the station's skid clock gate and -20.3 ps to its output clock gate, whose clocks run about 240 ps ahead of the port registers; design review, section 7 |

Commits 21041f8 and 26394eb add no logic. Release 1.0 uses the RTL of
commit 26394eb, the first run of release 1.1 that of commit f1c45c1, and
release 1.1 that of commit ad70a72. The sign-off command's mutant check
simulates a netlist without the assertions, so its counts are unchanged.
Each assertion was seen to fire on its mutant, applied by hand to a scratch
copy of the RTL, in the simulator.

## Building and testing

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks on both levels, the slice flow through placement
with its equivalence proof, the early sign-off check of both levels, and
the project's own checks (floorplan and scan targets, SLVT share, scan shift,
four-state reset with the control outputs and the status registers after
reset, latency bounds, the budget view generator, and each of
these once on a bad input). It prints `N passed, N failed` and exits
non-zero on a failure.

Other targets:

| Target | What it does |
|---|---|
| `make slice` | slice from RTL to GDS, abstract and timing views |
| `make top` | top from RTL to the assembled GDS, with the drain corridors (bus plan, section 3) |
| `make signoff` | both levels to GDS, the sign-off command on each, the project's own checks and the hand-off views |
| `make handoff` | every hand-off view of both levels in `build/handoff`, with their check and a manifest |
| `make flat-timing` | flat timing of both levels on the parasitics of their sign-off runs |
| `make port-budgets` | the slice's port budgets in all eight placements, on both levels' sign-off runs |
| `make budget-views` | the slice's Liberty views of its port budgets, which the top's repair reads with `TOP_BUDGET_VIEWS=1` |
| `make top TOP_DRAIN_CORRIDORS=0` | the top without the corridors, with three last ECO rounds on the parasitics of sign-off's own extraction, as release 1.1 was built |
| `make ir-cells` | static drop at the top's own cells from the top's sign-off run |
| `make ir-levels` | static drop across both levels at the top's via stacks on each slice |
| `make bus-plan-check` | the routed top against the bus plan |
| `make floorplan-check-top` | the routed top's pin order |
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
| [Integration notes](doc/integration.rst) | link-layer rules, reset sequencing, insertion delays, supply and IR drop, hand-off views, pin order, slice port budgets, releases 1.0, 1.1 and 1.2 |
| [Bus plan](doc/bus_plan.rst) | spine and drain buses with widths, stations, layers and slices crossed |
| [Design review](doc/design_review.rst) | review findings and the runs that cover them |
| [Protocol models](doc/protocol_model.rst) | the protocol models, their sizes and what they found |
| [Runs](runs/runs.rst) | the table of runs and a record of each run that decided something, releases 1.0, 1.1 and 1.2 among them |
| [Tool layer](tools/README.rst) | tool versions and the tool of each step |
