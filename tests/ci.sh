#!/bin/bash
# Hakone-CORR checks for every landing

cd "$(dirname "$0")/.."
threads=${THREADS:-4}
out=build/ci
mkdir -p $out
passed=0
failed=0
failures=""

# run one step, keep its log, and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > $out/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 25 $out/$name.log | sed 's/^/    /'
  fi
}

# function checks of both levels
step top_function signoff run -j $threads signoff/hakone_corr.toml --only lock,design,bench,coverage,mutants --out $out/top_function
step tile_function signoff run -j $threads signoff/corr_tile.toml --only lock,design,bench,mutants --out $out/tile_function

# four-state simulation after reset
step xprop tests/xprop/run.sh

# tile flow through global placement, which stops on unconstrained endpoints,
# unmatched constraints, illegal macros and unconnected supplies
step tile_flow make THREADS=$threads build/corr_tile/gpl.odb

# floorplan and scan targets on the placed tile
step tile_floorplan env FP_BLOCK=corr_tile FP_ODB=build/corr_tile/gpl.odb FP_START_ODB=build/corr_tile/floorplan.odb \
  openroad -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl

# constraints and taps, on the tile's placement and the top's netlist
step tile_early signoff run -j $threads signoff/corr_tile.toml --early build/corr_tile/gpl.odb --out $out/tile_early
step top_synth make THREADS=$threads build/hakone_corr/synth.v
step top_early signoff run -j $threads signoff/hakone_corr.toml --early build/hakone_corr/synth.v --out $out/top_early

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
