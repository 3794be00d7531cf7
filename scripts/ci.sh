#!/bin/bash
# continuous integration: sign-off front end, flow through placement, equivalence, floorplan check, the front ends
# of revisions 2 and 3, of the speed grade and of the low-power derivative, the early sign-off of every level that
# make signoff builds, and a dry run of the sign-off target
set -u
cd "$(dirname "$0")/.."

export PATH=/opt/signoff/bin:$PATH
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# A step in the background: make TARGET with a log of its own, started as
# soon as its inputs exist and collected by background_collect, which
# prints each log's end and counts the step.
background_names=()
background_targets=()
background_pids=()
background_starts=()
background_start() {
  mkdir -p build/ci_logs
  echo "=== $1: make ${*:2}, started in the background"
  make "${@:2}" > "build/ci_logs/$1.log" 2>&1 &
  background_names+=("$1")
  background_targets+=("${*:2}")
  background_pids+=($!)
  background_starts+=($SECONDS)
}
background_collect() {
  local index
  for index in "${!background_pids[@]}"; do
    local name=${background_names[$index]}
    local log=build/ci_logs/$name.log
    if wait "${background_pids[$index]}"; then
      passed=$((passed + 1))
      echo "=== $name: make ${background_targets[$index]}"; tail -3 "$log"
      echo "=== $name passed, collected $((SECONDS - ${background_starts[$index]})) s after its start"
    else
      failed=$((failed + 1))
      failures="$failures $name"
      echo "=== $name: make ${background_targets[$index]}"; tail -30 "$log"
      echo "=== $name FAILED, collected $((SECONDS - ${background_starts[$index]})) s after its start"
    fi
  done
}

# python test runner for the reference model
# (from the package index, or from the system's packages where python3 is
# the system's own and refuses installs by pip)
if ! python3 -c "import pytest" 2>/dev/null; then
  python3 -m pip install --quiet pytest \
    || { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq python3-pytest; }
fi

mkdir -p build

step model python3 -m pytest -q model
step product make product-test
step signoff-front signoff run signoff/rsu.toml --only lock,design,bench,coverage,mutants
step flow make place
background_start early early
step own-checks make -k own-checks
step own-checks-selftest make own-checks-selftest
step floorplan-selftest make check-floorplan-selftest
step equivalence make equivalence

# revision 2: the patched sources, their model and the bench on them
step eco1-source make eco1-source
step eco1-model python3 -m pytest -q build/eco1/src/model
step eco1-front signoff run signoff/rsu_eco1.toml --only lock,design,bench
step eco1-synth make build/eco1/1_synth.v
background_start eco1-early eco1-early
background_start spare-early spare-early

# Release 1.2 has the design file and bench of revision 2, so its front end
# would repeat the one above exactly; its configuration is only read.
step spare-config signoff validate signoff/rsu_spare.toml

# revision 3 at 1.0 GHz: the patched sources, the bench on them, the port-rule
# runs with their wrong RTLs, and the level's flow through placement
step rev3-source make eco2-source
step r3-front signoff run signoff/rsu_r3.toml --only lock,design,bench
background_start port-rules port-rules-all
step r3-flow make r3-place
background_start r3-early r3-early

# the speed grade at 1.2 GHz: revision 3 and its bench at 833 ps, the runs
# that pin its edges with their wrong RTLs, and the grade's flow through
# placement with its SLVT share
step g12-source make g12-source
step g12-front signoff run signoff/rsu_g12.toml --only lock,design,bench
background_start edges -j 4 edges-bench edges-selftest
step g12-flow make g12-place
background_start g12-early g12-early
step g12-vt-share make g12-vt-share

# the low-power derivative: revision 3 with its power patches and the bench
# on them, the edge runs, and the gating runs with their wrong RTLs
step lp-source make lp-source
step lp-front signoff run signoff/rsu_lp.toml --only lock,design,bench
step lp-edges make lp-edges
background_start lp-gating lp-gating lp-gating-selftest
background_start lp-port-rules lp-port-rules
step lp-flow make lp-place
background_start lp-early lp-early

# The edge, gating and port-rule runs and the early sign-off of every level of make signoff,
# started above: the early runs on the placed DEF of each level that CI
# places, and on the synthesis of revision 2 for releases 1.1 and 1.2, whose
# layouts start from routed databases.
background_collect

# the dry run of make signoff
step signoff-dry-run make signoff-dry-check

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
