#!/bin/sh
# Control of the loop-latency assertions: a copy of release 4.1's timing recovery with one more
# register stage between the error product and the loop filter must fail the workload run on
# loop_latency. The copy is made with sed, and a change of any other size fails the control.
# Usage, from the repository root: make wide-loop-control
set -u
rtl=${1:?names the folder of the derivative RTL}
bench=${2:?names the folder of its testbench}
cases=${3:?names the derivative case folder}
build=${BUILD:-build/wide/loop_control}

rm -rf "$build"
mkdir -p "$build/rtl"
cp "$rtl"/*.sv "$build/rtl/"
sed -e 's/^    error_q <= error_next;$/    error_late_q <= error_next;\n    error_q <= error_late_q;/' \
    -e 's/^  logic         error_valid_q;$/  logic         error_valid_q;\n  logic         error_late_valid_q;\n  logic signed [25:0] error_late_q;/' \
    -e 's/^      error_valid_q <= det_valid_q;$/      error_late_valid_q <= det_valid_q;\n      error_valid_q <= error_late_valid_q;/' \
    "$rtl/pcd_trec.sv" > "$build/rtl/pcd_trec.sv"
added=$(diff "$rtl/pcd_trec.sv" "$build/rtl/pcd_trec.sv" | grep -c '^>')
removed=$(diff "$rtl/pcd_trec.sv" "$build/rtl/pcd_trec.sv" | grep -c '^<')
if [ "$added" -ne 6 ] || [ "$removed" -ne 2 ]; then
  echo "loop_control: FAIL, the extra stage changed $removed lines into $added, not 2 into 6"
  exit 1
fi

files=$(ls "$build"/rtl/*.sv | tr '\n' ' ')
make --no-print-directory GRADE=wide bench-run RTL_FILES="$files" BENCH_TB_DIR="$bench" BENCH_DIR="$build/run" \
  BENCH_PLUSARGS="+test=workload +cases=$cases/" > "$build/control.log" 2>&1
status=$?
log=$build/run/sim.log
if [ $status -ne 0 ] && grep -q 'loop_latency' "$log" 2> /dev/null; then
  echo "loop_control: PASS, the copy with one more stage fails on loop_latency ($(grep -c 'loop_latency' "$log") lines), log $log"
  exit 0
fi
echo "loop_control: FAIL, the copy with one more stage did not fail on loop_latency (exit $status), see $build/control.log"
exit 1
