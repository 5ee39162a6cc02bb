#!/bin/bash
# Hakone-CORR checks for every landing

cd "$(dirname "$0")/.."
threads=${THREADS:-4}
out=build/ci
rm -rf $out
mkdir -p $out/status

# run one logged step
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > $out/$name.log 2>&1; then
    echo "passed $((SECONDS - start))" > $out/status/$name
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo "failed $((SECONDS - start))" > $out/status/$name
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 25 $out/$name.log | sed 's/^/    /'
    return 1
  fi
}

# tile lane through early sign-off
tile_lane() {
  step tile_flow make THREADS=$threads build/corr_tile/gpl.odb || return
  step tile_floorplan env FP_BLOCK=corr_tile FP_ODB=build/corr_tile/gpl.odb FP_START_ODB=build/corr_tile/floorplan.odb \
    openroad -no_init -no_splash -exit tests/floorplan/check_floorplan.tcl
  step tile_early signoff run -j $threads signoff/corr_tile.toml --early build/corr_tile/gpl.odb --out $out/tile_early
}

# top synthesis and early run
top_lane() {
  step top_synth make THREADS=$threads build/hakone_corr/synth.v || return
  step top_early signoff run -j $threads signoff/hakone_corr.toml --early build/hakone_corr/synth.v --out $out/top_early
}

# run the lanes in parallel
step top_function signoff run -j $threads signoff/hakone_corr.toml --only lock,design,bench,coverage,mutants --out $out/top_function &
step tile_function signoff run -j $threads signoff/corr_tile.toml --only lock,design,bench,mutants --out $out/tile_function &
step xprop tests/xprop/run.sh &
step reset_edges tests/reset_edges/run.sh &
tile_lane &
top_lane &
wait

# count verdicts, missing ones fail
passed=0
failed=0
failures=""
for name in top_function tile_function xprop reset_edges tile_flow tile_floorplan tile_early top_synth top_early; do
  if [ -f $out/status/$name ] && grep -q '^passed' $out/status/$name; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done
echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
