#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_checks.sh      Run make targets as checks and count them
# ----------------------------------------------------------------------
set -u

log_dir=build/checks/logs
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

for target in "$@"; do
  log="$log_dir/$target.log"
  start=$(date +%s)
  if make --no-print-directory "$target" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $target ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "FAIL $target ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
