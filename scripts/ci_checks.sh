#!/usr/bin/env bash
# Checks run on every landing: bench, mutants, the patch's bench, early sign-off and the stage through global placement
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-4}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$out/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "$out/$name.log"
    echo "FAIL $name (log: $out/$name.log)"
  fi
}

# Sign-off on the sources
check top_function signoff run signoff/duckweed.toml -j "$threads" -D build="$out" --only lock,design,bench,coverage,mutants --out "$out/signoff_top"
check eco_source make -f flow/patch.mk patch-source
check eco_function signoff run signoff/duckweed_eco.toml -j "$threads" -D build="$out" --only lock,design,bench --out "$out/signoff_eco"
check stage_function signoff run signoff/duckweed_stage.toml -j "$threads" -D build="$out" --only lock,design --out "$out/signoff_stage"

# Whole-die layout rules on drawn faults
check layout_rules "${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module}" tests/layout/rules.py --work "$out/layout_rules"

# Stage through placement and its abstract, then its constraints, taps and floorplan
check stage_place make -f flow/flow.mk LEVEL=duckweed_stage BUILD_ROOT="$out" THREADS="$threads" place abstract
check stage_early signoff run signoff/duckweed_stage.toml -j "$threads" -D build="$out" --early "$out/duckweed_stage/6_dpl.odb" --out "$out/signoff_stage_early"
check stage_floorplan env DATABASE="$out/duckweed_stage/6_dpl.odb" FLOORPLAN_DATABASE="$out/duckweed_stage/2_floorplan.odb" \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
check stage_scan env SCAN_DB="$out/duckweed_stage/5_stitch.odb" openroad -no_init -no_splash -exit scripts/check_scan.tcl

# Top on its synthesised netlist
check top_synth make -f flow/flow.mk LEVEL=duckweed BUILD_ROOT="$out" THREADS="$threads" synth
check top_early signoff run signoff/duckweed.toml -j "$threads" -D build="$out" -D stage_views="$out/duckweed_stage" --early "$out/duckweed/1_synth.v" --out "$out/signoff_top_early"

echo "checks: ${failures[*]:-none failed}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
