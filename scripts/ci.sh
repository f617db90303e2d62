#!/usr/bin/env bash
# Continuous integration: every check, side by side where they share no files, one line each and a total
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# wait -n -p, which tells which job ended, came with bash 5.1
if [ "${BASH_VERSINFO[0]}" -lt 5 ] || { [ "${BASH_VERSINFO[0]}" -eq 5 ] && [ "${BASH_VERSINFO[1]}" -lt 1 ]; }; then
    echo "ci: bash 5.1 or later is needed, this is $BASH_VERSION"
    echo "0 passed, 1 failed"
    exit 1
fi

# Jobs start in the order listed once their prerequisite has passed and their threads fit
# into CI_CORES. A job whose prerequisite failed fails without running.
CI_CORES=${CI_CORES:-15}

# A sign-off run passes only with its verdict line; PARTIAL is the best verdict of --only and --early
signoff_partial() {
    signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PARTIAL"
}

# Synthesis and placement are built once, by the place job. Later make calls get -o so that
# they only read them and never start a rebuild beside another job. The sub-makes of ci-flow
# still compare the hashes of every stage, and they are the only ones that do.
after_place="-o place -o build/synth/rqc.v"

names=()
declare -A threads needs check_of command

# name, threads, prerequisite job (- for none), check it reports under, command
job() {
    names+=("$1")
    threads[$1]=$2
    needs[$1]=$3
    check_of[$1]=$4
    command[$1]=$5
}

# Placement and the early sign-off on it come first, since that run's constraint audit traces
# every input port on one thread and takes longer than all the other checks together. It times
# both modes at three corners side by side before the audit, so it gets 6 cores.
job place 8 - flow "make place SYNTH_THREADS=8 PNR_THREADS=8"
job function 7 - function "signoff_partial signoff/rqc.toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci_function"
job early 6 place early "signoff_partial signoff/rqc.toml --early build/pnr/3_place.def -j 6 --out build/signoff/ci_early"

# Short checks. The equivalence checker is set to 8 threads but averaged about one core
# beside the other jobs, so its jobs are charged 4.
job xcheck-case 2 - xcheck-case "make test-xcheck SIM_THREADS=2"
job flow 4 place flow "make $after_place ci-flow PNR_THREADS=2"
job scan-sim 2 place scan-sim "make $after_place scan-sim SIM_THREADS=2"
job xcheck 2 place xcheck "make $after_place xcheck-rtl xcheck-netlist SIM_THREADS=2"
job flow-checks 2 place flow-checks "make $after_place test-flow-checks PNR_THREADS=2"
job floorplan-check-case 2 place floorplan-check-case "make $after_place test-check-floorplan PNR_THREADS=2"
job scan-sim-case 2 place scan-sim-case "make $after_place test-scan-sim SIM_THREADS=2"
job equivalence-case 4 place equivalence-case "make $after_place test-equivalence"
job merge-copies-case 1 - merge-copies-case "make test-merge-gate-copies"
job ladder-names-case 1 - ladder-names-case "make test-ladder-names"
job b0-aging 2 - b0-aging "make b0-aging-check test-b0-aging-check SIM_THREADS=2"
# After b0-aging, since both write the B0 source tree
job fill-target 2 b0-aging fill-target "make check-fill-target test-check-fill-target SIM_THREADS=2"

# The 1.125 GHz speed grade, as for A0: synthesis and placement in its own build folders, the
# equivalence of its placed netlist with its RTL and the floorplan check, then the early
# sign-off run on its placed DEF
job fast-flow 8 - fast-flow "make fast-ci-flow SYNTH_THREADS=8 PNR_THREADS=8"
job fast-early 6 fast-flow fast-early "signoff_partial signoff/rqc_fast.toml --early build/pnr_fast/3_place.def -j 6 --out build/signoff/ci_fast_early"

# Revision C0, laid out anew at 1.0 GHz: its synthesis, placement, placed-netlist equivalence
# and floorplan check, then its function checks and its early sign-off run. The function
# checks wait for the flow because the flow writes the C0 source tree that they read.
job c0-flow 8 - c0-flow "make c0-ci-flow SYNTH_THREADS=8 PNR_THREADS=8"
job c0-function 7 c0-flow c0-function "signoff_partial signoff/rqc_c0.toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci_c0_function"
job c0-early 6 c0-flow c0-early "signoff_partial signoff/rqc_c0.toml --early build/pnr_c0/3_place.def -j 6 --out build/signoff/ci_c0_early"
# The bound checkers in the twelve C0 runs, their failure on the B0 RTL, and the C0 bench on
# the B0 RTL; -o keeps them from rebuilding the C0 tree that the other C0 jobs read
job c0-bounds 2 c0-flow c0-bounds "make -o c0-tree c0-bound-check test-c0-bound-check test-c0-bench-on-b0 SIM_THREADS=2"

declare -A state pid_of
for name in "${names[@]}"; do
    state[$name]=waiting
done
declare -A started seconds
passed=0
failed=0
failures=()
free=$CI_CORES
running=0
: > build/ci/timeline.txt

note() {
    echo "$(date +%T) $*" >> build/ci/timeline.txt
}

report() {
    local name=$1 status=$2 log=$3 check=${check_of[$1]}
    if [ "$status" = passed ]; then
        echo "ci: $check passed in ${seconds[$check]} s"
        passed=$((passed + 1))
    else
        echo "ci: $check FAILED in ${seconds[$check]:-0} s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
        failed=$((failed + 1))
        failures+=("$check")
    fi
}

# Last job of its check? Then the check's line is printed when it ends.
last_of_check() {
    local name=$1 other
    for other in "${names[@]}"; do
        if [ "$other" != "$name" ] && [ "${check_of[$other]}" = "${check_of[$name]}" ] \
                && [ "${needs[$other]}" = "$name" ]; then
            return 1
        fi
    done
    return 0
}

# Fail every job that waits for a failed one, with one line for each check
fail_dependents() {
    local failed_job=$1 other
    for other in "${names[@]}"; do
        if [ "${needs[$other]}" = "$failed_job" ] && [ "${state[$other]}" = waiting ]; then
            state[$other]=failed
            note "$other not run: $failed_job failed"
            if [ "${check_of[$other]}" != "${check_of[$failed_job]}" ]; then
                echo "prerequisite $failed_job failed, see build/ci/$failed_job.log" > "build/ci/$other.log"
                report "$other" failed "build/ci/$other.log"
            fi
            fail_dependents "$other"
        fi
    done
}

start_ready() {
    local name need
    for name in "${names[@]}"; do
        [ "${state[$name]}" = waiting ] || continue
        need=${needs[$name]}
        if [ "$need" != - ] && [ "${state[$need]}" != passed ]; then
            continue
        fi
        if [ "${threads[$name]}" -gt "$free" ] && [ "$running" -gt 0 ]; then
            continue
        fi
        rm -f "build/ci/$name.cpu"
        (
            eval "${command[$name]}"
            status=$?
            times > "build/ci/$name.cpu"
            exit $status
        ) > "build/ci/$name.log" 2>&1 &
        pid_of[$!]=$name
        started[$name]=$SECONDS
        state[$name]=running
        free=$((free - threads[$name]))
        running=$((running + 1))
        note "$name started with ${threads[$name]} threads, $free free"
    done
}

start_ready
while [ "$running" -gt 0 ]; do
    pid=
    wait -n -p pid
    status=$?
    [ -n "$pid" ] || continue
    name=${pid_of[$pid]}
    check=${check_of[$name]}
    seconds[$check]=$((${seconds[$check]:-0} + SECONDS - started[$name]))
    free=$((free + threads[$name]))
    running=$((running - 1))
    note "$name ended with exit $status, CPU time (user, system) $(tail -n 1 "build/ci/$name.cpu" 2>/dev/null)"
    if [ "$status" -eq 0 ]; then
        state[$name]=passed
        if last_of_check "$name"; then
            report "$name" passed "build/ci/$name.log"
        fi
    else
        state[$name]=failed
        report "$name" failed "build/ci/$name.log"
        fail_dependents "$name"
    fi
    start_ready
done

echo "ci: $passed passed, $failed failed${failures:+ (${failures[*]})}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
