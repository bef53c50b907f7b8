#!/bin/sh
# Check the Murphi models of the unified local memory with rumur.
# Usage: model/murphi/run.sh OUTPUT_FOLDER

set -u

if [ $# -ne 1 ]; then
    echo "usage: $0 OUTPUT_FOLDER" >&2
    exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
out=$1
limit=300
threads=4

for tool in rumur cc timeout sed grep; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found (rumur comes from the apt package rumur)" >&2
        exit 1
    fi
done

mkdir -p "$out" || exit 1
summary=$out/summary.txt
: > "$summary"
failures=0

record() {
    printf '%-44s %-6s %10s %6s  %s\n' "$1" "$2" "$3" "$4" "$5" | tee -a "$summary"
}

# model name, source file, rumur options
build() {
    name=$1
    source=$2
    shift 2
    if ! rumur --colour off --threads "$threads" "$@" --output "$out/$name.c" "$source" > "$out/$name.gen.log" 2>&1; then
        record "$name" FAIL - - "rumur could not generate the verifier"
        return 1
    fi
    if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
        record "$name" FAIL - - "the verifier did not compile"
        return 1
    fi
    return 0
}

# Run a verifier. Sets status to pass, error, timeout or crash and fills
# states, seconds and message from its log.
check() {
    name=$1
    log=$out/$name.log
    timeout "$limit" "$out/$name" > "$log" 2>&1
    code=$?
    states=-
    seconds=-
    message=
    line=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$log" | tail -n 1)
    if [ -n "$line" ]; then
        states=$(echo "$line" | sed -E 's/^[[:space:]]*([0-9]+) states.*/\1/')
        seconds=$(echo "$line" | sed -E 's/.* in ([0-9]+)s\./\1/')
    fi
    if [ "$code" -eq 124 ]; then
        status=timeout
    elif [ "$code" -eq 0 ] && grep -q 'No error found\.' "$log" && [ -n "$line" ]; then
        status=pass
    elif [ "$code" -eq 1 ] && grep -q 'error trace for the error' "$log"; then
        status=error
        message=$(sed -n '/error trace for the error/{n;n;p;q;}' "$log" | sed -E 's/^[[:space:]]+//')
    elif [ "$code" -eq 1 ] && grep -q '^[[:space:]]*cover ".*" not hit' "$log"; then
        status=error
        message=$(grep -m 1 '^[[:space:]]*cover ".*" not hit' "$log" | sed -E 's/^[[:space:]]+//')
    else
        status=crash
        message="exit code $code, no result line in $name.log"
    fi
}

# model name, source file, rumur options
expect_pass() {
    name=$1
    build "$@" || { failures=$((failures + 1)); return; }
    check "$name"
    case $status in
        pass) record "$name" pass "$states" "$seconds" "no error, every cover hit" ;;
        timeout) record "$name" FAIL "$states" "$limit" "time-out"; failures=$((failures + 1)) ;;
        error) record "$name" FAIL "$states" "$seconds" "$message"; failures=$((failures + 1)) ;;
        *) record "$name" FAIL - - "$message"; failures=$((failures + 1)) ;;
    esac
}

# model, constant set to false, pattern the error must match (grep -E), rumur options
expect_fail() {
    model=$1
    constant=$2
    expected=$3
    shift 3
    name=${model}_${constant}
    source=$out/$name.m
    sed "s/^  $constant: true;/  $constant: false;/" "$here/$model.m" > "$source"
    if ! grep -q "^  $constant: false;" "$source"; then
        record "$name" FAIL - - "constant $constant not found in $model.m"
        failures=$((failures + 1))
        return
    fi
    build "$name" "$source" "$@" || { failures=$((failures + 1)); return; }
    check "$name"
    case $status in
        error)
            if echo "$message" | grep -Eq "$expected"; then
                record "$name" fails "$states" "$seconds" "$message"
            else
                record "$name" FAIL "$states" "$seconds" "wrong error: $message"
                failures=$((failures + 1))
            fi ;;
        pass) record "$name" FAIL "$states" "$seconds" "no error found, the check missed the old rule"; failures=$((failures + 1)) ;;
        timeout) record "$name" FAIL "$states" "$limit" "time-out"; failures=$((failures + 1)) ;;
        *) record "$name" FAIL - - "$message"; failures=$((failures + 1)) ;;
    esac
}

record run result states s note

messages=$here/ulm_messages.m
expect_pass ulm_messages "$messages"
expect_fail ulm_messages DROP_ON_FILL "no stale line valid"
expect_fail ulm_messages L2_DROPS_MISSES "fill credits balance"
expect_fail ulm_messages FILL_CREDITS_AFTER_LINK_UP "fill credits balance"
expect_fail ulm_messages STORES_TO_L2 "load does not return the latest store"
expect_fail ulm_messages SHRINK_LOWERS_FIRST "row owned by a segment"
expect_fail ulm_messages INVALIDATE_COMPLETES_AT_ONCE "deadlock"

# The pipeline model always has a clock rule, so only a state with no rule at
# all counts as a deadlock here. Progress is checked by its own assertions.
pipeline=$here/ulm_pipeline.m
set -- --deadlock-detection stuck --pack-state off
expect_pass ulm_pipeline "$pipeline" "$@"
expect_fail ulm_pipeline READY_COUNTS_OWN_CYCLES "later than cycle 7" "$@"
expect_fail ulm_pipeline RESERVE_COPY_WRITE "of a free row|storage holds the latest writes" "$@"
expect_fail ulm_pipeline REDIRECT_MOVED_ROW "storage holds the latest writes|does not return the latest" "$@"
expect_fail ulm_pipeline SAME_ROW_WAIT "same-row read and write on one macro edge" "$@"
expect_fail ulm_pipeline FORCED_COPY_HOLDS_ROW "forced grant not served" "$@"
expect_fail ulm_pipeline MERGE_WRITE_INTO_COPY "forced copy cancelled" "$@"

if [ "$failures" -ne 0 ]; then
    echo "FAIL: $failures run(s) did not give the expected result, see $summary" >&2
    exit 1
fi
echo "PASS: both models hold and every old rule fails as expected, see $summary"
