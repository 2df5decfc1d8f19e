#!/bin/bash
# Runs every check that a landing must pass. Rows of tb/pending are read by the
# checks themselves, each for the miss that it names, and never open a step.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/summary.txt
status=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > build/ci/$name.log 2>&1; then
    tail -3 build/ci/$name.log
    echo "=== $name: pass" | tee -a build/ci/summary.txt
    return 0
  fi
  tail -30 build/ci/$name.log
  echo "=== $name: FAIL" | tee -a build/ci/summary.txt
  status=1
  return 1
}

# SPECIFICATION AND MODEL
step lock signoff lock
step model python3 -m unittest discover -s model
step cases python3 model/make_cases.py
step cases_committed git diff --exit-code --stat tests/cases
step columns4 tools/bench_columns4.sh
step qp_plane python3 scripts/qp_plane_proof.py
step queue_off python3 scripts/queue_off_proof.py

# FUNCTION AT BOTH LEVELS, BESIDE THE FLOW
step top_function signoff run signoff/nlf_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top_function &
top_function=$!
step engine_function signoff run signoff/nlf_engine.toml --only lock,design,bench,mutants,coverage --out build/ci/engine_function &
engine_function=$!

# ENGINE THROUGH DETAILED ROUTING
step engine_flow make route-engine gds-engine views-engine
step engine_early signoff run signoff/nlf_engine.toml --early build/flow/nlf_engine/3_place.def --out build/ci/engine_early
step engine_layout env DEF=build/flow/nlf_engine/6_final.def RESULT=build/ci/engine_layout.txt \
  LEFS="$(make -s print-engine-lefs)" openroad -no_init -no_splash -exit scripts/routed_gate.tcl
step engine_gate python3 scripts/flow_gate.py --level nlf_engine \
  --record build/flow/nlf_engine/5_2_route_record.txt --record build/flow/nlf_engine/6_final_record.txt \
  --layout build/ci/engine_layout.txt
step engine_equivalence make eq-engine ENGINE_EQ_STAGE=6_final &
engine_equivalence=$!

# TOP THROUGH DETAILED ROUTING
step top_flow make route-top gds-top
step top_early signoff run signoff/nlf_top.toml --early build/flow/nlf_top/3_place.def --out build/ci/top_early
step top_layout env DEF=build/flow/nlf_top/6_final.def RESULT=build/ci/top_layout.txt \
  LEFS="$(make -s print-top-lefs)" openroad -no_init -no_splash -exit scripts/routed_gate.tcl
step top_gate python3 scripts/flow_gate.py --level nlf_top \
  --record build/flow/nlf_top/5_2_route_record.txt --record build/flow/nlf_top/6_final_record.txt \
  --layout build/ci/top_layout.txt
step top_equivalence make eq-top TOP_EQ_STAGE=6_final

# FLOORPLAN, SCAN AND OWN TARGETS
step floorplan make check
step own_checks make own-checks

wait $top_function || status=1
wait $engine_function || status=1
wait $engine_equivalence || status=1
echo "=== summary"
cat build/ci/summary.txt
exit $status
