#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh               Builds and checks the protocol models
# ----------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_WORK:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_LIMIT:-300}
mkdir -p "$work"

if ! command -v rumur >/dev/null; then
  echo "model: rumur not found (Debian package rumur)" >&2
  exit 1
fi

# Each run is a model, its deadlock check and the constants it overrides.
# The pipeline model has a clock rule that is always enabled, so a
# deadlock there is a state that every cycle leaves unchanged.
runs=(
  "messages_q1  age_messages.m        stuck       QUEUE_DEPTH=1"
  "messages_q2  age_messages.m        stuck       QUEUE_DEPTH=2"
  "pipeline_q1  age_slice_pipeline.m  stuttering  QUEUE_DEPTH=1"
)

failed=0
for run in "${runs[@]}"; do
  read -r name model deadlock overrides <<< "$run"

  # constants
  source_file=$work/$name.m
  cp "$root/model/$model" "$source_file"
  for pair in $overrides; do
    key=${pair%%=*}
    value=${pair#*=}
    if ! grep -q "^  $key *:" "$source_file"; then
      echo "model: $name sets $key, which $model does not declare" >&2
      exit 1
    fi
    sed -i "s/^\(  $key *:\).*/\1 $value;/" "$source_file"
  done

  # generate and compile
  rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
        --output "$work/$name.c" "$source_file"
  cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread

  # check
  status=0
  timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  summary=$(grep -E '^[[:space:]]+[0-9]+ states' "$work/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
    echo "model: $name passed, ${summary:-no summary}"
  elif [ "$status" -eq 124 ]; then
    echo "model: $name ran past ${limit} s" >&2
    failed=1
  else
    echo "model: $name FAILED, see $work/$name.log" >&2
    grep -E 'failed|deadlock|Liveness' "$work/$name.log" | head -n 3 >&2 || true
    failed=1
  fi
done

exit "$failed"
