#!/bin/sh
# Unit test of release 4.1's pcd_cap, in step with release 3.0's
# Usage, from the repository root: make units-cap-wide, or with UNIT_SIM set,
# tests/units/run_cap_wide.sh RTL_DIR [REFERENCE_RTL_DIR]
set -u
sim=${UNIT_SIM:?is not set, run this through make units-cap-wide}
rtl=${1:?names the folder of the derivative RTL}
reference=${2:-build/release11/src/rtl}
build=${BUILD:-build/units/cap_wide}
mkdir -p "$build"

for file in "$rtl/pcd_cap.sv" "$rtl/pcd_sram_256x256.sv" "$reference/pcd_cap.sv" "$reference/pcd_sram_256x64.sv" \
  tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv; do
  [ -f "$file" ] || { echo "cap_wide: missing $file"; echo "cap_wide: FAIL"; exit 1; }
done

# Release 3.0's module runs beside the derivative's, so it gets its own name.
sed 's/^module pcd_cap (/module pcd_cap_narrow (/' "$reference/pcd_cap.sv" > "$build/pcd_cap_narrow.sv"
if ! grep -q '^module pcd_cap_narrow ($' "$build/pcd_cap_narrow.sv"; then
  echo "cap_wide: the reference module was not renamed"
  echo "cap_wide: FAIL"
  exit 1
fi

# The bench passes only with exit 0 and its own line of no failures.
log=$build/run.log
$sim --top-module pcd_cap_wide_unit_tb tests/units/pcd_cap_wide_unit_tb.sv \
  "$rtl/pcd_cap.sv" "$rtl/pcd_sram_256x256.sv" tb/models/fakeram7_256x256.sv \
  "$build/pcd_cap_narrow.sv" "$reference/pcd_sram_256x64.sv" tb/models/fakeram_256x64.sv > "$log" 2>&1
status=$?
grep -E "^FAIL|passed, .* failed|timed out|^rows:|^random traffic:" "$log"
if [ $status -eq 0 ] && grep -qE "^pcd_cap wide unit: [0-9]+ passed, 0 failed$" "$log"; then
  echo "cap_wide: PASS, log $log"
else
  echo "cap_wide: FAIL (exit $status), log $log"
  exit 1
fi
