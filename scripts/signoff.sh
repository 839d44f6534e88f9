#!/usr/bin/env bash
# make signoff: rebuilds release 1.0 to GDS, release 1.1 (the ECO on release 1.0's final
# database), release 2.0 (the 1.0 GHz grade), release 3.0 (the compact derivative) and release 4.1
# (the wide-memory derivative), release 5.0 (the 64-lane derivative) and release 5.1 (the MIN_PEAK
# ECO on release 5.0's final database), runs the sign-off command on the seven configurations and
# the project's own checks on the seven layouts, writes and checks every release's views, and ends
# with one line a check
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
results=build/signoff/project_checks.txt
: > "$results"
failed=0
verdicts=""

record() {
  echo "$1 $2" >> "$results"
  echo "== $1: $2"
  [ "$2" = pass ] || failed=$((failed + 1))
}

# Runs a make target with its own log and records the outcome
check() {
  local name=$1
  shift
  if make --no-print-directory "$@" > "build/signoff/$name.log" 2>&1; then
    record "$name" pass
  else
    record "$name" FAIL
  fi
}

if ! make gds final-picture release11 release11-synth grade1g compact wide wide-frozen-start lanes64 release51 \
  > build/signoff/build.log 2>&1; then
  tail -20 build/signoff/build.log
  record build FAIL
  echo "build failed, nothing was judged"
  exit 1
fi
record build pass

# Sign-off command
# The seven runs go one after another, as the machine's memory allows one at a time, in a lane
# beside our own checks and the views below, and are tallied in order at the end. OPEN and PARTIAL
# exit 0 as well, so a pass needs the PASS verdict on the last line.
CONFIGS="conchos_pcd conchos_pcd_eco conchos_pcd_1g conchos_pcd_compact conchos_pcd_wide conchos_pcd_lanes64
  conchos_pcd_lanes64_eco"
(
  for config in $CONFIGS; do
    rm -f "build/signoff/$config.status"
    signoff run "signoff/$config.toml" -j 8 ${SIGNOFF_ARGS:-} > "build/signoff/$config.log" 2>&1
    echo $? > "build/signoff/$config.status"
  done
) &
signoff_lane=$!

# Own checks of release 1.0: clock insertion and skew by region, gated share, SLVT share,
# floorplan, scan shift, unknowns
check clock-checks clock-checks CHECK_STAGE=final
check check-floorplan check-floorplan
check scan-shift scan-shift
check xcheck xcheck

# The same on release 1.1, with both handshakes watched in the scan shift, and the equivalence of
# its netlist to the patched RTL
check release11-clock-checks release11-clock-checks
check release11-check-floorplan release11-check-floorplan
check release11-scan-shift release11-scan-shift
check release11-scan-control release11-scan-control
check release11-xcheck release11-xcheck
check release11-equivalence release11-equivalence

# The same on release 2.0's own layout, with both handshakes watched, and the equivalence of its
# final netlist to release 1.1's RTL
check grade1g-clock-checks grade1g-clock-checks CHECK_STAGE=final
check grade1g-check-floorplan grade1g-check-floorplan
check grade1g-scan-shift grade1g-scan-shift
check grade1g-xcheck grade1g-xcheck
check grade1g-equivalence grade1g-equivalence EQ_NETLIST=build/grade1g/final/conchos_pcd.v

# The same on release 3.0's layout
check compact-clock-checks compact-clock-checks CHECK_STAGE=final
check compact-check-floorplan compact-check-floorplan
check compact-scan-shift compact-scan-shift
check compact-xcheck compact-xcheck
check compact-equivalence compact-equivalence EQ_NETLIST=build/compact/final/conchos_pcd.v

# The same on release 4.1's layout, then its capture write unit bench with the control that must
# fail, the controls that run each case folder under the other release's RTL, and the traffic
# bench's data against the model
check wide-clock-checks wide-clock-checks CHECK_STAGE=final
check wide-check-floorplan wide-check-floorplan
check wide-scan-shift wide-scan-shift
check wide-xcheck wide-xcheck
check wide-equivalence wide-equivalence EQ_NETLIST=build/wide/final/conchos_pcd.v
check units-cap-wide units-cap-wide
check units-cap-wide-control units-cap-wide-control
check wide-case-control wide-case-control
check compact-case-control compact-case-control
check wide-traffic-check wide-traffic-check
check wide-loop-control wide-loop-control
check fullscale-control fullscale-control

# The same on release 5.0's layout, with both handshakes watched, and each case folder under the
# other release's RTL
check lanes64-clock-checks lanes64-clock-checks CHECK_STAGE=final
check lanes64-check-floorplan lanes64-check-floorplan
check lanes64-scan-shift lanes64-scan-shift
check lanes64-xcheck lanes64-xcheck
check lanes64-equivalence lanes64-equivalence EQ_NETLIST=build/lanes64/final/conchos_pcd.v
check lanes64-case-control lanes64-case-control
check release11-case-control release11-case-control

# The same on release 5.1's ECO layout, the equivalence of its netlist to release 5.1's RTL, its
# bench on release 5.0's sets at the reset value, and release 5.0's RTL seen failing on the
# MIN_PEAK sets
check release51-clock-checks release51-clock-checks
check release51-check-floorplan release51-check-floorplan
check release51-scan-shift release51-scan-shift
check release51-xcheck release51-xcheck
check release51-equivalence release51-equivalence
check release51-reset-value release51-reset-value
check release51-case-control release51-case-control

# Hand-off views of the seven releases, each with its models checked against its block in both
# modes at every corner, and the check seen failing on models without the derate step. Then the
# view trial on all seven, and seen failing on a planted fault.
check release10-views block-views
check view-table-control view-table-control
check release11-views release11-views
check grade1g-views grade1g-views
check compact-views compact-views
check wide-views wide-views
check lanes64-views lanes64-views
check release51-views release51-views
check view-trial view-trial
check view-trial-bad view-trial-bad

# Verdicts of the sign-off lane, in order. A run that left no exit status has failed.
wait $signoff_lane
for config in $CONFIGS; do
  log=build/signoff/$config.log
  status=$(cat "build/signoff/$config.status" 2> /dev/null)
  verdict=$(grep -h "^SIGNOFF" "$log" 2> /dev/null | tail -1)
  echo "$config: ${verdict:-no verdict}"
  if [ "$status" = 0 ] && [ "$(tail -1 "$log" | cut -d' ' -f1-2)" = "SIGNOFF PASS" ]; then
    record "signoff-$config" pass
  else
    record "signoff-$config" FAIL
  fi
  verdicts="$verdicts$config ${verdict:-no verdict}"$'\n'
done

printf "%s" "$verdicts" >> "$results"
echo "$failed of $(grep -c -v '^conchos_pcd' "$results") entries failed; details in build/signoff/"
[ $failed -eq 0 ]
