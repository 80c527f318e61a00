#!/usr/bin/env bash
# ----------------------------------------------------------------------
# checks_fail_once.sh  Each own check run once on a bad input
# ----------------------------------------------------------------------
set -u

# With 'signoff', only the cases that read both levels' sign-off runs,
# which a landing does not build.
stage=${1:-landing}
case "$stage" in
  landing) work=build/checks/fail-once ;;
  signoff) work=build/checks/fail-once-signoff ;;
  *) echo "FAIL fail-once: unknown stage $stage"; exit 2 ;;
esac
rm -rf "$work"
mkdir -p "$work"

failed=0

# A case passes when its command fails and prints the expected words.
expect_failure() {
  local name=$1
  local expected=$2
  shift 2
  local log=$work/$name.log
  if "$@" > "$log" 2>&1; then
    echo "FAIL fail-once $name: the check passed on a bad input"
    failed=$((failed + 1))
  elif ! grep -q -- "$expected" "$log"; then
    echo "FAIL fail-once $name: the check failed without '$expected'"
    tail -n 5 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  else
    echo "PASS fail-once $name: $(grep -m 1 -- "$expected" "$log")"
  fi
}

finish() {
  echo "$([ $failed -eq 0 ] && echo PASS || echo FAIL) fail-once: $failed checks passed a bad input"
  [ "$failed" -eq 0 ]
  exit
}

# ---- slice port budgets -----------------------------------------------------

# drain_ready held to 250 ps in the functional mode, at setup only
if [ "$stage" = signoff ]; then
  expect_failure port_budgets "MISS func setup u_slice_[0-7] drain_ready" \
    env BUDGET_MODES=func BUDGET_CHECKS=setup make --no-print-directory port-budgets \
      PORT_BUDGET_SDC_FUNC=tests/cases/port_budgets_tight.sdc PORT_BUDGETS="$work/port_budgets"
  finish
fi

# ---- slice budget view -------------------------------------------------------

# scan_out held to 500 ps in a copy of the functional budgets
sed -e '/scan_outputs$/s/-max 600/-max 500/' constraints/age_slice_func.sdc > "$work/scan_out_tight.sdc"
expect_failure budget_view "scan_out\[1\] latest cell_rise reads 623.81 ps" \
  make --no-print-directory budget-view-check BUDGET_VIEW_SDC_FUNC="$work/scan_out_tight.sdc" \
    BUDGET_VIEW_WORK="$work/budget_view"

# ---- SLVT share ----------------------------------------------------------

expect_failure slvt "FAIL slvt" \
  python3 scripts/check_slvt.py --level case tests/cases/slvt_over_limit.v

# ---- latency bounds and drain latency ----------------------------------------

expect_failure latency_over_bound "over the bound" \
  tclsh tb/check_latency.tcl tests/cases/latency_over_bound.log
expect_failure latency_missing_figure "missing" \
  tclsh tb/check_latency.tcl tests/cases/latency_missing_figure.log
expect_failure latency_drain_mismatch "drain_latency_slice7 .* differs from the specification" \
  tclsh tb/check_latency.tcl tests/cases/latency_drain_mismatch.log

# ---- floorplan targets -------------------------------------------------------

# The first bank turned upside down and the first bc_data pin moved to the
# north edge, in a copy of the placed slice.
placed=build/age_slice/3_place.def
sed -e '/- u_bank_0.u_ram fakeram_256x128/s/) N /) FS /' \
    -e '/- bc_data\[0\] + NET/,/;/s/+ FIXED ( [0-9]* [0-9]* )/+ FIXED ( 60000 129600 )/' \
    "$placed" > "$work/bad_place.def"
expect_failure floorplan "FAIL macro u_bank_0.u_ram is FS" \
  python3 scripts/check_floorplan.py --level age_slice --def "$work/bad_place.def" \
    --start-def build/age_slice/2_3_scan_swap.def --setup flow/age_slice/setup.tcl --chains build/age_slice/scan_chains.txt
expect_failure floorplan_pins "FAIL pin sides" \
  python3 scripts/check_floorplan.py --level age_slice --def "$work/bad_place.def" \
    --start-def build/age_slice/2_3_scan_swap.def --setup flow/age_slice/setup.tcl --chains build/age_slice/scan_chains.txt

# Every row of the start floorplan made a tenth longer, as a core that
# is too wide for the cells would be.
awk '$1 == "ROW" { $8 = int($8 * 1.1) } { print }' build/age_slice/2_3_scan_swap.def > "$work/wide_start.def"
expect_failure floorplan_start "FAIL start utilization" \
  python3 scripts/check_floorplan.py --level age_slice --def "$placed" --start-def "$work/wide_start.def" \
    --setup flow/age_slice/setup.tcl --chains build/age_slice/scan_chains.txt

# ---- scan shift ----------------------------------------------------------------

# two neighbours of chain 3 swapped in a copy of the chain list
awk '$1 == 3 && $2 == 100 { held = $0; next }
     $1 == 3 && $2 == 101 { print "3 100 " $3; split(held, f, " "); print "3 101 " f[3]; next }
     { print }' build/age_slice/scan_chains.txt > "$work/bad_chains.txt"
expect_failure scan_shift "FAIL scan-shift" \
  make --no-print-directory scan-shift-slice-with CHAINS_FILE="$work/bad_chains.txt"

# ---- four-state reset check ---------------------------------------------------

# a copy of the top that leaves one credit output unknown
mkdir -p "$work/rtl"
sed -e 's/(rx0_credit),/(),/' -e '/^endmodule/i\  assign rx0_credit = 1'"'"'bx;' rtl/age_top.sv > "$work/rtl/age_top.sv"
if cmp -s rtl/age_top.sv "$work/rtl/age_top.sv"; then
  echo "FAIL fail-once xcheck: could not plant the unknown credit output"
  failed=$((failed + 1))
else
  expect_failure xcheck "FAIL xcheck" \
    make --no-print-directory xcheck-with TOP_SOURCE="$work/rtl/age_top.sv"
fi

# ---- bump feed points -----------------------------------------------------------

expect_failure power_sources "other feed points" \
  python3 scripts/power_sources.py tests/cases/power_mesh.def tests/cases/power_sources_stale.toml --check

# ---- static drop at the top's cells -----------------------------------------------

expect_failure ir_cells "FAIL ir-cells VDD" \
  python3 scripts/check_ir_cells.py --ir-dir tests/cases/ir_over_limit --supply 0.7 \
    --limits signoff/age_top.limits.toml --exclude 'u_slice_*'

# ---- static drop across the levels ------------------------------------------------

# one slice whose VDD stacks land 30 mV below the supply
levels=tests/cases/ir_levels_over_limit
expect_failure ir_levels "FAIL ir-levels VDD" \
  python3 scripts/check_ir_levels.py --ir-dir "$levels" --def "$levels/age_top.def" \
    --slice-lef "$levels/age_slice.lef" --slice-report "$levels/age_slice_report.json" \
    --top-limits signoff/age_top.limits.toml --slice-limits signoff/age_slice.limits.toml \
    --supply 0.7 --sheet-ohms 0.463 --count 1

# ---- hand-off views ---------------------------------------------------------------

# a small abstract that leaves out one bit of a bus
expect_failure views_missing_pin "lacks port data_in" \
  make --no-print-directory views-check-with VIEW_DESIGN=view_case VIEW_NETLIST=tests/cases/view_ports.v \
    VIEW_LEF=tests/cases/view_missing_pin.lef VIEW_LIBS=tests/cases/view_ports.lib

# ---- bus plan -------------------------------------------------------------------

# drain station 3's skid register moved up the spine, out of the band
sed '/- u_drain_3.skid_q /s/( 125000 20000 )/( 125000 200000 )/' tests/cases/bus_relay.def \
  > "$work/bus_relay_station_up.def"
expect_failure bus_plan_relay "at no station of band, such as u_drain_3.skid_q" \
  python3 scripts/check_bus_plan.py --def "$work/bus_relay_station_up.def" \
    --plan tests/cases/bus_relay.csv --slice-lef tests/cases/bus_relay.lef

# the relay's line to the band leaves the top on a port that is not a scan output
sed 's/( PIN scan_out\[0\] )/( PIN hrdata[0] )/' tests/cases/bus_relay.def \
  > "$work/bus_relay_port.def"
expect_failure bus_plan_relay_port "at no station of band, such as hrdata\[0\]" \
  python3 scripts/check_bus_plan.py --def "$work/bus_relay_port.def" \
    --plan tests/cases/bus_relay.csv --slice-lef tests/cases/bus_relay.lef

# ---- top pin order ----------------------------------------------------------------

# one pin of each interface group, drain1 west of rx1
expect_failure pin_order_top "FAIL pin order: drain1 starts" \
  python3 scripts/check_floorplan.py --level age_top --def tests/cases/top_pins_swapped.def

finish
