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

# Steps run a few at a time, the longest first, and every result is reported in
# list order. Packing follows synthesis inside one job.
synth_and_pack() {
    run_step synth make synth
    if [ "$(cat build/ci/synth.status)" = 0 ]; then
        run_step pack make pack
    else
        echo "not run, synthesis failed" > build/ci/pack.log; echo 1 > build/ci/pack.status
    fi
}

JOBS=${CI_JOBS:-6}
queue=(
    "top_short|make -C tb/top run SCENARIO=short SHORT_ONLY=1"
    "planted_faults|python3 scripts/mutants.py run --jobs 3"
    "synth_pack|synth_and_pack"
    "unit_gigabit_port|make -C tb/unit/gigabit_port run"
    "unit_emulator|make -C tb/unit/emulator run"
    "unit_trace_store|make -C tb/unit/trace_store run"
    "unit_link_capture|make -C tb/unit/link_capture run"
    "unit_forward_path|make -C tb/unit/forward_path run"
    "unit_packet_buffer|make -C tb/unit/packet_buffer run"
    "four_state|make -C tb/fourstate run"
    "unit_speed_bridge|make -C tb/unit/speed_bridge run"
    "unit_trace_mux|make -C tb/unit/trace_mux run"
    "unit_packet_buffer_smoke|make -C tb/unit/packet_buffer/smoke run"
    "lint|make lint"
    "unit_link_fifo|make -C tb/unit/link_fifo run"
    "unit_frame_decoder|make -C tb/unit/frame_decoder run"
    "top_sources|make -C tb/top check-sources"
    "model_tests|python3 -m pytest -q model/tests"
    "pin_plan|make check-pins"
    "block_ram_map|make check-bram"
    "unit_registers|make -C tb/unit/registers run"
)
for entry in "${queue[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
        wait -n
    done
    name=${entry%%|*}
    command=${entry#*|}
    if [ "$name" = synth_pack ]; then
        synth_and_pack &
    else
        # shellcheck disable=SC2086
        run_step "$name" $command &
    fi
done
wait

for name in lint model_tests unit_frame_decoder unit_link_fifo unit_link_capture \
            unit_packet_buffer unit_packet_buffer_smoke unit_registers unit_speed_bridge \
            unit_emulator unit_forward_path unit_gigabit_port unit_trace_mux unit_trace_store \
            top_short top_sources four_state synth pack pin_plan block_ram_map planted_faults; do
    report "$name"
done

echo
cat "$summary"
echo "known misses, failing as listed in tests/known_misses.txt: $missed"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
