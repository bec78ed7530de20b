#!/usr/bin/env bash
# Every release run from one checkout: synthesis first, then the place and
# route seeds beside the full-length simulations, coverage, the netlist smoke
# test and the four-state run, then the coverage report's self-test, the
# planted netlist faults and the checks on the routed reports. Keeps
# going after a failure and prints one summary, as scripts/ci.sh does.
set -u
cd "$(dirname "$0")/.."

out=build/release
mkdir -p "$out"
rm -f "$out"/*.status "$out"/*.seconds
summary=$out/summary.txt
: > "$summary"

run_step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    echo $? > "$out/$name.status"
    echo $((SECONDS - start)) > "$out/$name.seconds"
}

# Synthesis alone, because every later step reads its netlist. The steps
# after it call targets that do not check the synthesis stamp again, so that
# no two of them rewrite it at once.
run_step synth make synth

if [ "$(cat $out/synth.status)" = 0 ]; then
    run_step pnr_seeds make full-pnr-seeds &
    run_step full_sim make full-sim &
    run_step coverage make coverage &
    run_step gate_sim make -C tb/gate run &
    run_step four_state make -C tb/fourstate release &
    wait
    run_step coverage_selftest make -C tb/coverage selftest
    run_step gate_sim_planted make -C tb/gate planted
    run_step check_io make check-io
    run_step check_io_planted make check-io-planted
    run_step crossings make check-crossings
    run_step crossings_planted make check-crossings-planted
fi

status=0
for name in synth pnr_seeds full_sim coverage coverage_selftest gate_sim gate_sim_planted four_state \
            check_io check_io_planted crossings crossings_planted; do
    result=$(cat "$out/$name.status" 2>/dev/null || echo "not run")
    seconds=$(cat "$out/$name.seconds" 2>/dev/null || echo 0)
    if [ "$result" = 0 ]; then
        echo "$name pass $seconds" | tee -a "$summary"
    else
        echo "$name FAIL ($result) $seconds, log $out/$name.log" | tee -a "$summary"
        status=1
    fi
done
git rev-parse HEAD >> "$summary"
exit $status
