#!/bin/bash
# the project's test command, run by continuous integration on every landing
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
mkdir -p build/ci
rm -f build/ci/*.result

# the two designs run side by side on the 15 cores, with 6 sign-off jobs and 7 flow
# threads each, so a step prints one line when it ends and leaves its result in a file
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo pass > "build/ci/$name.result"
        echo "== $name: pass in $((SECONDS - start)) s ($(tail -n 1 "build/ci/$name.log"))"
    else
        echo fail > "build/ci/$name.result"
        echo "== $name: FAIL in $((SECONDS - start)) s, log in build/ci/$name.log"
    fi
}

# sram views of both flows
# the copies are written once before the flows start, because two makes writing the
# same copy at once could hand one synthesis a truncated file
step sram_views make --no-print-directory sram-views

# dbf
(
    step model_cordic python3 model/check_cordic.py
    step model_rules python3 model/check_rules.py
    step vectors_current bash -c 'python3 model/gen_cases.py > /dev/null && git diff --exit-code --stat -- tests/cases'
    step extra_current bash -c 'python3 model/gen_extra.py > /dev/null && git diff --exit-code --stat -- tests/cases/long_packet tests/cases/data_after_reset tests/cases/output_rounding'
    step function signoff run signoff/dbf.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j 6
    step stall_phases scripts/own/stall_phases.sh
    step reset_pins scripts/own/reset_pins.sh
    step reset_align scripts/own/reset_align.sh
    step xcheck scripts/own/xcheck.sh
    step flow make NUM_CORES=7 ci-flow
) &

# dbf8
(
    step bench_current_dbf8 python3 scripts/generate_bench.py --check --top dbf8
    step function_dbf8 signoff run signoff/dbf8.toml --only lock,design,bench,coverage,mutants --out build/ci/function-dbf8 -j 6
    step xcheck_dbf8 scripts/own/xcheck.sh --design dbf8
    step flow_dbf8 make DESIGN=dbf8 NUM_CORES=7 ci-flow
) &

wait

passed=0
failed=0
for result in build/ci/*.result; do
    name=$(basename "$result" .result)
    if [ "$(cat "$result")" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "== $name, last lines of build/ci/$name.log"
        tail -n 40 "build/ci/$name.log"
    fi
done

echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
