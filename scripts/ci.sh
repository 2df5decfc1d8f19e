#!/bin/bash
# Runs every check that a landing must pass; a listed miss stays open, not failed.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
status=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > build/ci/$name.log 2>&1; then
    tail -3 build/ci/$name.log
    echo "=== $name: pass"
  else
    tail -30 build/ci/$name.log
    echo "=== $name: FAIL"
    status=1
    return 1
  fi
}

# SPECIFICATION AND MODEL
step lock signoff lock
step model python3 -m unittest discover -s model
step cases python3 model/make_cases.py
step cases_committed git diff --exit-code --stat tests/cases

# FUNCTION AT BOTH LEVELS, BESIDE THE FLOW
step top_function signoff run signoff/nlf_top.toml --only lock,design,bench,mutants --out build/ci/top_function &
top_function=$!
step engine_function signoff run signoff/nlf_engine.toml --only lock,design,bench,mutants --out build/ci/engine_function &
engine_function=$!

# FLOW AT FULL SIZE
# The engine goes through detailed routing and GDS; the top as far as it has
# been taken, and its views of the engine come from the routed engine.
step flow make route-engine gds-engine views-engine place-top
step engine_layout env DEF=build/flow/nlf_engine/6_final.def RESULT=build/ci/engine_layout.txt \
  LEFS="$(make -s print-engine-lefs)" openroad -no_init -no_splash -exit scripts/routed_gate.tcl
step engine_gate python3 scripts/flow_gate.py --level nlf_engine \
  --record build/flow/nlf_engine/5_2_route_record.txt --record build/flow/nlf_engine/6_final_record.txt \
  --layout build/ci/engine_layout.txt
step top_gate python3 scripts/flow_gate.py --level nlf_top --record build/flow/nlf_top/place_record.txt
step engine_early signoff run signoff/nlf_engine.toml --early build/flow/nlf_engine/3_place.def --out build/ci/engine_early
step top_early signoff run signoff/nlf_top.toml --early build/flow/nlf_top/3_place.def --out build/ci/top_early
step floorplan make check
step own_checks make own-checks

wait $top_function || status=1
wait $engine_function || status=1
grep -h "=== .*: FAIL" build/ci/*.log 2> /dev/null || true
exit $status
