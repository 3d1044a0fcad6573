# Hand-written for the power split test.
set -u

cases=$(cd "$(dirname "$0")" && pwd)
script="$cases/../../../scripts/power_split.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Report one case
verdict() {
    if [ "$2" = pass ]; then
        echo "PASS $1"
    else
        echo "FAIL $1: $3"
        failed=1
    fi
}

# Run the split on one set of inputs
run_split() {
    python3 "$script" --instances "$cases/$1" --netlist "$cases/netlist.v" \
        --hold-list "$cases/$2" --out "$work/split.tsv" --label "$3" >"$work/log" 2>&1
}

# Check the good case against the hand-written split
echo "running good case"
if ! run_split instances.tsv hold_buffers.csv "power split test"; then
    cat "$work/log"
    verdict good fail "script exited nonzero"
elif ! tail -n +2 "$cases/expected.tsv" | diff - "$work/split.tsv" >"$work/diff"; then
    cat "$work/diff"
    verdict good fail "split differs from expected.tsv"
else
    sed 's/^/  /' "$work/log"
    verdict good pass
fi

# Expect a nonzero exit with a matching message
expect_failure() {
    local name=$1 message=$2
    shift 2
    echo "running bad case $name"
    if run_split "$@" "bad case $name"; then
        verdict "$name" fail "script exited zero"
    elif grep -q -- "$message" "$work/log"; then
        sed 's/^/  /' "$work/log"
        verdict "$name" pass
    else
        cat "$work/log"
        verdict "$name" fail "message lacks \"$message\""
    fi
}

expect_failure truncated_line "instances_truncated.tsv line 13: cannot parse" instances_truncated.tsv hold_buffers.csv
expect_failure unknown_hold "hold buffer hold2 is not in the power table" instances.tsv hold_buffers_unknown.csv
expect_failure missing_table "cannot read" instances_missing.tsv hold_buffers.csv

exit $failed
