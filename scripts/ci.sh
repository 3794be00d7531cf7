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

# steps side by side, each NAME=TARGET a make target with a log of its own,
# printed when all have ended
parallel_steps() {
  local logs=build/ci_logs
  mkdir -p $logs
  local names=() targets=() pids=() starts=()
  local item
  for item in "$@"; do
    names+=("${item%%=*}")
    targets+=("${item#*=}")
    make "${item#*=}" > "$logs/${item%%=*}.log" 2>&1 &
    pids+=($!)
    starts+=($SECONDS)
  done
  local index
  for index in "${!pids[@]}"; do
    local name=${names[$index]}
    if wait "${pids[$index]}"; then
      passed=$((passed + 1))
      echo "=== $name: make ${targets[$index]}, side by side"; tail -3 "$logs/$name.log"
      echo "=== $name passed, group ended after $((SECONDS - ${starts[$index]})) s"
    else
      failed=$((failed + 1))
      failures="$failures $name"
      echo "=== $name: make ${targets[$index]}, side by side"; tail -30 "$logs/$name.log"
      echo "=== $name FAILED, group ended after $((SECONDS - ${starts[$index]})) s"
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
step own-checks make -k own-checks
step own-checks-selftest make own-checks-selftest
step floorplan-selftest make check-floorplan-selftest
step equivalence make equivalence

# revision 2: the patched sources, their model and the bench on them
step eco1-source make eco1-source
step eco1-model python3 -m pytest -q build/eco1/src/model
step eco1-front signoff run signoff/rsu_eco1.toml --only lock,design,bench

# Release 1.2 has the design file and bench of revision 2, so its front end
# would repeat the one above exactly; its configuration is only read.
step spare-config signoff validate signoff/rsu_spare.toml

# revision 3 at 1.0 GHz: the patched sources, the bench on them, the port-rule
# runs with their wrong RTLs, and the level's flow through placement
step rev3-source make eco2-source
step r3-front signoff run signoff/rsu_r3.toml --only lock,design,bench
step port-rules make -j 4 port-rules port-rules-selftest
step r3-flow make r3-place

# the speed grade at 1.2 GHz: revision 3 and its bench at 833 ps, the runs
# that pin its edges with their wrong RTLs, and the grade's flow through
# placement with its SLVT share
step g12-source make g12-source
step g12-front signoff run signoff/rsu_g12.toml --only lock,design,bench
step edges make -j 4 edges-bench edges-selftest
step g12-flow make g12-place
step g12-vt-share make g12-vt-share

# the low-power derivative: revision 3 with its power patches and the bench
# on them, the edge runs, and the gating runs with their wrong RTLs
step lp-source make lp-source
step lp-front signoff run signoff/rsu_lp.toml --only lock,design,bench
step lp-edges make lp-edges
step lp-gating make lp-gating lp-gating-selftest
step lp-port-rules make lp-port-rules
step lp-flow make lp-place

# the early sign-off of every level of make signoff: on the placed DEF of
# each level that CI places, and on the synthesis of revision 2 for releases
# 1.1 and 1.2, whose layouts start from routed databases
parallel_steps early=early r3-early=r3-early g12-early=g12-early lp-early=lp-early eco1-early=eco1-early \
  spare-early=spare-early

# the dry run of make signoff
step signoff-dry-run make signoff-dry-check

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
