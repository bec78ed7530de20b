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

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    "$@" > "$log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    grep -E "^[A-Za-z_: ]*[0-9]+ passed, [0-9]+ failed" "$log" | tail -n 3 | sed 's/^/   /'
    if [ $status -eq 0 ] && listed "$name"; then
        echo "   FAIL: passed but listed as a known miss (${seconds} s)"
        echo "$name unexpected-pass $seconds" >> "$summary"
        failed=$((failed + 1))
    elif [ $status -eq 0 ]; then
        echo "   pass (${seconds} s)"
        echo "$name pass $seconds" >> "$summary"
        passed=$((passed + 1))
    elif listed "$name"; then
        echo "   known miss, exit $status (${seconds} s), log $log"
        echo "$name known-miss $seconds" >> "$summary"
        missed=$((missed + 1))
    else
        echo "   FAIL: exit $status (${seconds} s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/   | /'
        echo "$name fail $seconds" >> "$summary"
        failed=$((failed + 1))
    fi
}

# Synthesis and packing take a few minutes on their own, so they run beside
# the simulations and are reported after them.
( make synth > build/ci/synth_run.log 2>&1; echo $? > build/ci/synth.status
  if [ "$(cat build/ci/synth.status)" = 0 ]; then
      make pack > build/ci/pack_run.log 2>&1; echo $? > build/ci/pack.status
  else
      echo "not run, synthesis failed" > build/ci/pack_run.log; echo 1 > build/ci/pack.status
  fi ) &
background=$!

step lint make lint
step model_tests python3 -m pytest -q model/tests
step unit_frame_decoder make -C tb/unit/frame_decoder run
step unit_link_fifo make -C tb/unit/link_fifo run
step unit_link_capture make -C tb/unit/link_capture run
step unit_packet_buffer make -C tb/unit/packet_buffer run
step unit_packet_buffer_smoke make -C tb/unit/packet_buffer/smoke run
step unit_speed_bridge make -C tb/unit/speed_bridge run
step unit_registers make -C tb/unit/registers run
step unit_emulator make -C tb/unit/emulator run
step top_short make -C tb/top run SCENARIO=short
step four_state make -C tb/fourstate run
wait $background
step synth sh -c 'cat build/ci/synth_run.log; exit "$(cat build/ci/synth.status)"'
step pack sh -c 'cat build/ci/pack_run.log; exit "$(cat build/ci/pack.status)"'
step pin_plan make check-pins
step planted_faults python3 scripts/mutants.py run

echo
cat "$summary"
echo "known misses, failing as listed in tests/known_misses.txt: $missed"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
