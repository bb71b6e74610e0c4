#!/bin/bash
# the project's test command, run by continuous integration on every landing
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($(tail -n 1 "build/ci/$name.log"))"
    else
        failed=$((failed + 1))
        tail -n 40 "build/ci/$name.log"
        echo "   FAIL, log in build/ci/$name.log"
    fi
}


step model_cordic python3 model/check_cordic.py
step model_rules python3 model/check_rules.py
step vectors_current bash -c 'python3 model/gen_cases.py > /dev/null && git diff --exit-code --stat -- tests/cases'
step function signoff run signoff/dbf.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j 8
step stall_phases scripts/own/stall_phases.sh
step xcheck scripts/own/xcheck.sh
step flow make ci-flow

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
