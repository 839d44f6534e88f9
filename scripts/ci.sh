#!/usr/bin/env bash
# Runs every check of a landing in order, the early sign-offs beside the later steps, and ends with
# the tally line
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -15 "$log" | sed 's/^/   | /'
  fi
}

# signoff verdicts below OPEN exit non-zero, and --only or --early stop at PARTIAL
signoff_step() {
  local name=$1
  local config=$2
  shift 2
  step "$name" signoff run "signoff/$config.toml" "$@"
  grep -h "^SIGNOFF" "build/ci/$name.log" | sed 's/^/   /'
}

# An early sign-off reads only its release's placed layout and settings, which no later step
# writes, so it runs beside the next release's steps (its six timing sessions take one thread
# each, and placement eight) and is tallied in order at the end. One that leaves no exit status
# has failed.
background=""
early_step() {
  local name=$1
  local config=$2
  shift 2
  echo "== $name: signoff run signoff/$config.toml $*, beside the next steps"
  rm -f "build/ci/$name.status"
  (
    start=$SECONDS
    signoff run "signoff/$config.toml" "$@" > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/$name.status"
  ) &
  background="$background $name:$!"
}

collect_early() {
  local entry name status seconds
  for entry in $background; do
    name=${entry%%:*}
    wait "${entry##*:}"
    status=""
    seconds="?"
    [ -f "build/ci/$name.status" ] && read -r status seconds < "build/ci/$name.status"
    echo "== $name (beside the steps above)"
    if [ "$status" = 0 ]; then
      passed=$((passed + 1))
      echo "   passed in $seconds s"
    else
      failed=$((failed + 1))
      failures="$failures $name"
      echo "   FAILED in $seconds s (exit status ${status:-none}), last lines of build/ci/$name.log:"
      tail -15 "build/ci/$name.log" | sed 's/^/   | /'
    fi
    grep -h "^SIGNOFF" "build/ci/$name.log" | sed 's/^/   /'
  done
}

step model bash -c "python3 model/pcd_model.py --selftest && python3 model/gen_cases.py --check && python3 model/gen_cases.py --wide --check --out tests/cases/wide && python3 model/gen_cases.py --lanes 64 --check --out tests/cases/lanes64 && python3 model/gen_cases.py --minpeak --check --out tests/cases/minpeak"
step docs bash -c 'for f in README.rst doc/*.rst tools/README.rst model/README.rst tests/cases/README.rst tests/proofs/README.rst tests/views/README.rst tests/wide/README.rst runs/*.rst; do python3 -m docutils --halt=warning "$f" /dev/null || exit 1; done'
step units make --no-print-directory units UNIT_SEEDS=1
signoff_step function conchos_pcd --only lock,design,bench,coverage,mutants --out build/ci/function
step place make place
step floorplan-check make check-floorplan
step equivalence make equivalence
early_step early conchos_pcd --early build/place/conchos_pcd.def --out build/ci/early

# Release 1.1: the patched sources, their bench and the mutants of the new gating
step release11-source make --no-print-directory release11-source
signoff_step release11-function conchos_pcd_eco --only lock,design,bench --out build/ci/release11-function
step gating-mutants make --no-print-directory gating-mutants

# Release 2.0, the 1.0 GHz grade: its design file and bench, its flow through placement with the
# same checks, and the proof of its placed netlist against release 1.1's RTL
step grade1g-design make --no-print-directory grade1g-design
signoff_step grade1g-function conchos_pcd_1g --only lock,design,bench --out build/ci/grade1g-function
step grade1g-place make --no-print-directory grade1g-place
step grade1g-floorplan-check make --no-print-directory grade1g-check-floorplan
step grade1g-equivalence make --no-print-directory grade1g-equivalence
early_step grade1g-early conchos_pcd_1g --early build/grade1g/place/conchos_pcd.def --out build/ci/grade1g-early

# Release 3.0, the compact derivative: the same on its own floorplan
step compact-design make --no-print-directory compact-design
signoff_step compact-function conchos_pcd_compact --only lock,design,bench --out build/ci/compact-function
step compact-place make --no-print-directory compact-place
step compact-floorplan-check make --no-print-directory compact-check-floorplan
step compact-equivalence make --no-print-directory compact-equivalence
early_step compact-early conchos_pcd_compact --early build/compact/place/conchos_pcd.def --out build/ci/compact-early

# Release 4.1, the wide-memory derivative: the same on its own floorplan, then the capture write
# unit bench and its control, each case folder under the other release's RTL, and the traffic
# bench's data against the model. Its coverage and mutants run in make signoff.
step wide-design make --no-print-directory wide-design
signoff_step wide-function conchos_pcd_wide --only lock,design,bench --out build/ci/wide-function
step wide-place make --no-print-directory wide-place
step wide-floorplan-check make --no-print-directory wide-check-floorplan
step wide-equivalence make --no-print-directory wide-equivalence
early_step wide-early conchos_pcd_wide --early build/wide/place/conchos_pcd.def --out build/ci/wide-early
step units-cap-wide make --no-print-directory units-cap-wide
step units-cap-wide-control make --no-print-directory units-cap-wide-control
step wide-case-control make --no-print-directory wide-case-control
step compact-case-control make --no-print-directory compact-case-control
step wide-traffic-check make --no-print-directory wide-traffic-check
step wide-loop-control make --no-print-directory wide-loop-control
step fullscale-control make --no-print-directory fullscale-control

# Release 5.0, the 64-lane derivative: its design file and bench, its flow through placement with the
# same checks, the proof of its placed netlist against its RTL, and each case folder under the
# other release's RTL
step lanes64-design make --no-print-directory lanes64-design
signoff_step lanes64-function conchos_pcd_lanes64 --only lock,design,bench --out build/ci/lanes64-function
step lanes64-place make --no-print-directory lanes64-place
step lanes64-floorplan-check make --no-print-directory lanes64-check-floorplan
step lanes64-equivalence make --no-print-directory lanes64-equivalence
early_step lanes64-early conchos_pcd_lanes64 --early build/lanes64/place/conchos_pcd.def --out build/ci/lanes64-early
step lanes64-case-control make --no-print-directory lanes64-case-control
step release11-case-control make --no-print-directory release11-case-control

# Release 5.1, the MIN_PEAK ECO on release 5.0: its patched sources, its bench on the MIN_PEAK sets
# and on release 5.0's at the reset value, and release 5.0's RTL seen failing on the MIN_PEAK sets. The ECO itself needs release 5.0's
# routed database, so it runs in make signoff.
step release51-source make --no-print-directory release51-source
signoff_step release51-function conchos_pcd_lanes64_eco --only lock,design,bench --out build/ci/release51-function
step release51-reset-value make --no-print-directory release51-reset-value
step release51-case-control make --no-print-directory release51-case-control

collect_early

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
