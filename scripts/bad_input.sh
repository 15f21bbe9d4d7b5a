#!/usr/bin/env bash
set -euo pipefail

usage="usage: scripts/bad_input.sh CASE CHECK_SCRIPT DATABASE"
case_name=${1:?$usage}
check_script=${2:?$usage}
database=${3:?$usage}
project_dir=$(cd "$(dirname "$0")/.." && pwd)
case_dir=$project_dir/tests/cases/$case_name
work_dir=${CASE_DIR:-$project_dir/build/cases}/$case_name
threads=${THREADS:-2}

fail() {
    echo "$case_name case: FAIL, $*"
    exit 1
}

# INPUTS
[[ -s $database ]] || fail "no database at $database"
[[ -s $case_dir/expected_failures.txt ]] || fail "no list of expected failures in $case_dir"
mkdir -p "$work_dir"
rm -f "$work_dir/broken.odb" "$work_dir/check.log"

# BREAK
STAGE_INPUT=$database STAGE_OUTPUT=$work_dir/broken.odb \
    openroad -exit -no_init -threads "$threads" "$case_dir/break_$case_name.tcl" > "$work_dir/break.log" 2>&1 \
    || fail "the break script stopped, see $work_dir/break.log"

# CHECK
# The check must stop with a non-zero code and name every expected rule on a FAIL line.
status=0
STAGE_INPUT=$work_dir/broken.odb \
    openroad -exit -no_init -threads "$threads" "$check_script" > "$work_dir/check.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL) ' "$work_dir/check.log" || true
[[ $status -ne 0 ]] || fail "$(basename "$check_script") passed the broken database"
missing=()
expected=0
while read -r rule; do
    [[ -n $rule ]] || continue
    expected=$((expected + 1))
    awk -v prefix="FAIL $rule:" 'index($0, prefix) == 1 { found = 1 } END { exit !found }' "$work_dir/check.log" \
        || missing+=("$rule")
done < "$case_dir/expected_failures.txt"
[[ ${#missing[@]} -eq 0 ]] || fail "no FAIL line for: $(printf '%s; ' "${missing[@]}")see $work_dir/check.log"
echo "$case_name case: PASS, $(basename "$check_script") stopped with code $status and all $expected expected failures"
