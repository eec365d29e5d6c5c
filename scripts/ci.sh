#!/bin/bash
# checks of every landing: sources at every level of both revisions, the
# tile's flow through global placement, early sign-off at every level and the
# own checks
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
rm -rf "$out"
mkdir -p "$out"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name ($((SECONDS - start)) s), end of $out/$name.log:"
    tail -25 "$out/$name.log"
    return 1
  fi
}

function_checks() {
  local level
  local result=0
  for level in mud_tile mud_head mud_top; do
    step "$level-function" signoff run "signoff/$level.toml" \
      --only lock,design,bench,coverage,mutants -j 4 --out "$out/signoff/$level-function" || result=1
  done
  return $result
}

tile_flow() {
  step tile-flow make tile-ci &&
    step mud_tile-early signoff run signoff/mud_tile.toml \
      --early build/mud_tile/results/asap7/mud_tile/base/3_place.odb --out "$out/signoff/mud_tile-early"
}

head_synth() {
  step head-synth make head-synth &&
    step mud_head-early signoff run signoff/mud_head.toml \
      --early build/mud_head/results/asap7/mud_head/base/1_2_yosys.v --out "$out/signoff/mud_head-early"
}

top_synth() {
  step top-synth make top-synth-ci &&
    step mud_top-early signoff run signoff/mud_top.toml \
      --early build/ci/mud_top/results/asap7/mud_top/base/mud_top_ci.v --out "$out/signoff/mud_top-early"
}

# the ECO revision: its patched tree, its function items and its own checks
eco_checks() {
  local level
  local result=0
  step eco-tree make eco-tree || return 1
  for level in mud_tile mud_head mud_top; do
    step "$level-eco-function" signoff run "signoff/$level.toml" -D variant=eco \
      --only lock,design,bench -j 4 --out "$out/signoff/$level-eco-function" || result=1
  done
  step eco-xstate make check-eco-xstate || result=1
  step eco-loop make check-eco-loop || result=1
  return $result
}

own_checks() {
  step model make model-test &&
    step xstate make check-xstate &&
    step loop make check-loop
}

pids=()
function_checks & pids+=($!)
tile_flow & pids+=($!)
head_synth & pids+=($!)
top_synth & pids+=($!)
own_checks & pids+=($!)
eco_checks & pids+=($!)

status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

if [ "$status" -eq 0 ]; then
  echo "CI PASS in $SECONDS s"
else
  echo "CI FAIL in $SECONDS s"
fi
exit "$status"
