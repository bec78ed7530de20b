#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure and prints one summary.
#
# A step listed in tests/known_misses.txt may fail without failing the run,
# because it stands for a listed miss; it is still reported as failed. A
# listed step that passes fails the run, so the list is kept true.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
summary=build/ci/summary.txt
: > "$summary"
passed=0
failed=0
missed=0

listed() {
    grep -v '^#' tests/known_misses.txt 2>/dev/null | cut -f1 | grep -qx "$1"
}

# A step writes its log, exit status and time; report prints its result and
# adds it to the summary, in the order of the list below.
run_step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    echo $? > "build/ci/$name.status"
    echo $((SECONDS - start)) > "build/ci/$name.seconds"
}

report() {
    local name=$1
    local log=build/ci/$name.log
    local status seconds
    status=$(cat "build/ci/$name.status" 2>/dev/null || echo "not run")
    seconds=$(cat "build/ci/$name.seconds" 2>/dev/null || echo 0)
    echo "== $name"
    grep -E "^[A-Za-z_: ]*[0-9]+ passed, [0-9]+ failed" "$log" 2>/dev/null | tail -n 3 | sed 's/^/   /'
    if [ "$status" = 0 ] && listed "$name"; then
        echo "   FAIL: passed but listed as a known miss (${seconds} s)"
        echo "$name unexpected-pass $seconds" >> "$summary"
        failed=$((failed + 1))
    elif [ "$status" = 0 ]; then
        echo "   pass (${seconds} s)"
        echo "$name pass $seconds" >> "$summary"
        passed=$((passed + 1))
    elif listed "$name"; then
        echo "   known miss, exit $status (${seconds} s), log $log"
        echo "$name known-miss $seconds" >> "$summary"
        missed=$((missed + 1))
    else
        echo "   FAIL: exit $status (${seconds} s), last lines of $log:"
        tail -n 15 "$log" 2>/dev/null | sed 's/^/   | /'
        echo "$name fail $seconds" >> "$summary"
        failed=$((failed + 1))
    fi
}

rm -f build/ci/*.status build/ci/*.seconds

# Synthesis with packing, the unit testbenches in two groups and the other
# checks run beside the top-level scenario, which takes longest. Every result
# is reported in list order.
( run_step synth make synth
  if [ "$(cat build/ci/synth.status)" = 0 ]; then
      run_step pack make pack
  else
      echo "not run, synthesis failed" > build/ci/pack.log; echo 1 > build/ci/pack.status
  fi ) &
synthesis=$!

( run_step unit_frame_decoder make -C tb/unit/frame_decoder run
  run_step unit_link_fifo make -C tb/unit/link_fifo run
  run_step unit_link_capture make -C tb/unit/link_capture run
  run_step unit_packet_buffer make -C tb/unit/packet_buffer run
  run_step unit_packet_buffer_smoke make -C tb/unit/packet_buffer/smoke run
  run_step unit_registers make -C tb/unit/registers run ) &
units_first=$!

( run_step unit_speed_bridge make -C tb/unit/speed_bridge run
  run_step unit_emulator make -C tb/unit/emulator run
  run_step unit_forward_path make -C tb/unit/forward_path run
  run_step unit_gigabit_port make -C tb/unit/gigabit_port run
  run_step unit_trace_mux make -C tb/unit/trace_mux run
  run_step unit_trace_store make -C tb/unit/trace_store run ) &
units_second=$!

( run_step pin_plan make check-pins
  run_step block_ram_map make check-bram
  run_step planted_faults python3 scripts/mutants.py run
  run_step four_state make -C tb/fourstate run ) &
checks=$!

run_step lint make lint
run_step model_tests python3 -m pytest -q model/tests
run_step top_short make -C tb/top run SCENARIO=short
wait $units_first $units_second $synthesis $checks

for name in lint model_tests unit_frame_decoder unit_link_fifo unit_link_capture \
            unit_packet_buffer unit_packet_buffer_smoke unit_registers unit_speed_bridge \
            unit_emulator unit_forward_path unit_gigabit_port unit_trace_mux unit_trace_store \
            top_short four_state synth pack pin_plan block_ram_map planted_faults; do
    report "$name"
done

echo
cat "$summary"
echo "known misses, failing as listed in tests/known_misses.txt: $missed"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
