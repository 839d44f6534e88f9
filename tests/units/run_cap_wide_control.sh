#!/bin/sh
# Control of the release 4.1 capture bench: it must fail on each mutant copy of pcd_cap below, with
# the fault that the mutant is meant to show.
# Usage, from the repository root: make units-cap-wide-control, or with UNIT_SIM set,
# tests/units/run_cap_wide_control.sh RTL_DIR [REFERENCE_RTL_DIR]
set -u
rtl=${1:?names the folder of the derivative RTL}
reference=${2:-build/release11/src/rtl}
build=${BUILD:-build/units/cap_wide_control}
caught=0
missed=0

# One mutant: name, line that its log must hold, then one sed expression for each line that it
# changes. A substitution that no longer matches the RTL leaves a line unchanged and fails here.
run_mutant() {
  name=$1
  expected=$2
  shift 2
  rm -rf "$build/$name"
  mkdir -p "$build/$name/rtl"
  cp "$rtl"/*.sv "$build/$name/rtl/"
  edits=0
  for word in "$@"; do
    [ "$word" = "-e" ] && edits=$((edits + 1))
  done
  sed "$@" "$rtl/pcd_cap.sv" > "$build/$name/rtl/pcd_cap.sv"
  changed=$(diff "$rtl/pcd_cap.sv" "$build/$name/rtl/pcd_cap.sv" | grep -c '^>')
  if [ "$changed" -ne "$edits" ]; then
    echo "FAIL: mutant $name changed $changed lines of $rtl/pcd_cap.sv, not $edits"
    missed=$((missed + 1))
    return
  fi
  BUILD=$build/$name sh tests/units/run_cap_wide.sh "$build/$name/rtl" "$reference" > "$build/$name/control.log" 2>&1
  status=$?
  log=$build/$name/run.log
  if [ $status -ne 0 ] && grep -q "^pcd_cap wide unit: [0-9]* passed, [1-9][0-9]* failed$" "$log" 2> /dev/null \
    && grep -qE "$expected" "$log"; then
    echo "mutant $name: bench fails as expected ($(grep -cE "$expected" "$log") lines like \"$expected\")"
    caught=$((caught + 1))
  else
    echo "FAIL: mutant $name: the bench did not fail with \"$expected\" (exit $status), see $log"
    missed=$((missed + 1))
  fi
}

# The even beat goes to the SRAM alone, and its row is written again with the odd beat.
run_mutant even_alone 'row [0-9]+ written 2 times' \
  -e 's/if (store_beat && (beat_count_q\[0\] || framing_end)) begin/if (store_beat) begin/'

# A filling slot is offered for replay and may be read, which the pin assertions must catch.
run_mutant early_offer 'read in state 1|written after a replay read' \
  -e 's/replay_request = (slot_state_q\[next_replay_q\] == SLOT_FULL)/replay_request = (slot_state_q[next_replay_q] != SLOT_FREE)/' \
  -e 's/ & ~slot_filling\[s\];/;/'

echo "cap_wide_control: $caught mutants caught, $missed missed"
[ $missed -eq 0 ]
