#!/bin/sh
# Wrap and rate runs of ivf_slice at 3 and 5 lanes
set -eu
cd "$(dirname "$0")/.."

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
jobs=${LANES_JOBS:-4}
status=0

# Build the bench for one lane count, unless it is newer than every source
build_bench() {
  build=build/tb/lanes_$1
  mkdir -p "$build"
  if [ -x "$build/bench" ] && [ -z "$(find $rtl $bench tests/cases -newer "$build/bench" -print)" ]; then
    echo "bench in $build is up to date"
    return 0
  fi
  echo "building the bench with LANES=$1 in $build"
  rm -f "$build/bench"

  # Pass the bench's LANES to the top in a copy of the bench
  # The signed-off bench instantiates the top with its own parameters, as sign-off requires.
  sed 's/^  ivf_slice dut (/  ivf_slice #(.LANES(LANES)) dut (/' tb/ivf_slice_tb.sv > "$build/ivf_slice_tb.sv"
  if ! grep -q '^  ivf_slice #(.LANES(LANES)) dut (' "$build/ivf_slice_tb.sv"; then
    echo "LANES FAIL: no instance of the top to pass LANES to in tb/ivf_slice_tb.sv"
    return 1
  fi
  files=$(echo "$bench" | sed "s|tb/ivf_slice_tb.sv|$build/ivf_slice_tb.sv|")
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --x-initial unique --x-assign unique -j "$jobs" --Mdir "$build" \
      --top-module ivf_slice_tb -GLANES="$1" -o bench $rtl -v "$cells" $files > "$build/build.log" 2>&1; then
    grep -E "%Error" "$build/build.log" | head -20
    echo "LANES FAIL: build with LANES=$1 failed, see $build/build.log"
    return 1
  fi
}

# Run one test and check its verdict, and its rate against its bar when it prints one
run_test() {
  lanes=$1
  test=$2
  limit=$3
  shift 3
  log=build/tb/lanes_$lanes/$test.log
  echo "running $test at LANES=$lanes${1:+ $*}, time-out $limit s"
  start=$(date +%s)
  rm -f "$log.code"
  { timeout "$limit" "build/tb/lanes_$lanes/bench" +test="$test" +period_ns=1.0 "$@" 2>&1; echo $? > "$log.code"; } \
    | tee "$log" | grep --line-buffered -E "vectors requested|wrapped|ERROR|^FIGURE|^rate bar|^no rate bar|^BENCH" || true
  code=$(cat "$log.code" 2>/dev/null || echo 1)
  seconds=$(( $(date +%s) - start ))
  if [ "$code" -eq 124 ]; then
    echo "LANES FAIL: $test at LANES=$lanes timed out after $limit s"
    status=1
    return
  fi
  if [ "$code" -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
    echo "LANES FAIL: $test at LANES=$lanes ($seconds s), see $log"
    status=1
    return
  fi
  case $test in
    lane_rate*|varying_latency)
      rate=$(sed -n 's/^FIGURE vectors_per_kilocycle \([0-9.]*\)$/\1/p' "$log")
      bar=$(sed -n 's/^FIGURE rate_bar \([0-9]*\)$/\1/p' "$log")
      if [ -z "$rate" ] || [ -z "$bar" ]; then
        echo "LANES FAIL: $test at LANES=$lanes printed no rate or no bar"
        status=1
        return
      fi
      if ! awk -v rate="$rate" -v bar="$bar" 'BEGIN { exit !(rate >= bar) }'; then
        echo "LANES FAIL: $test at LANES=$lanes measures $rate vectors per kilocycle, bar $bar"
        status=1
        return
      fi
      ;;
  esac
  echo "LANES PASS: $test at LANES=$lanes ($seconds s)"
}

# Build both lane counts, then run
for lanes in 3 5; do
  build_bench "$lanes" || status=1
done
if [ "$status" -ne 0 ]; then
  exit 1
fi
run_test 3 lane_rate 300
run_test 3 lane_rate_workload 300
run_test 3 varying_latency 300
run_test 5 varying_latency 300

# Turn the design's assertions off in the wrap runs, so that a fault must show at the ports to fail them
run_test 3 lane_wrap 900 +no_rtl_assertions
run_test 5 lane_wrap 900 +no_rtl_assertions
if [ "$status" -ne 0 ]; then
  echo "LANES FAIL"
  exit 1
fi
echo "LANES PASS"
