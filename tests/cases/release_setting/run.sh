# Hand-written for the release setting test.
set -u

cases=$(cd "$(dirname "$0")" && pwd)
script="$cases/../../../scripts/check_release_setting.py"
failed=0

# Run one case, hold its exit code to the expected one and look for its message
run_case() {
    local name=$1 expected=$2 message=$3 status=0 output
    shift 3
    echo "running $name"
    output=$(python3 "$script" "$@" 2>&1) || status=$?
    if [ "$status" -ne "$expected" ] || ! grep -q -- "$message" <<< "$output"; then
        sed 's/^/  /' <<< "$output"
        echo "FAIL $name: exit $status, $expected expected, looking for \"$message\""
        failed=1
    else
        grep -E "^FAIL |cannot run|passed" <<< "$output" | sed 's/^/  /'
        echo "PASS $name"
    fi
}

run_case good 0 "3 passed, 0 failed" --design "$cases/design_pass.json" --revision 00000105
run_case missing 1 "FAIL '+test=regs': no +revision=00000105" --design "$cases/design_missing.json" --revision 00000105
run_case wrong_value 1 "FAIL '+test=regs +revision=00000104': +revision=00000104, the release setting is" \
    --design "$cases/design_wrong.json" --revision 00000105
run_case twice 1 "2 +revision= plusargs, one expected" --design "$cases/design_twice.json" --revision 00000105
run_case other_release 1 "0 passed, 3 failed" --design "$cases/design_pass.json" --revision 00000106
run_case short_form 1 "the release setting is +revision=105" --design "$cases/design_pass.json" --revision 105
run_case no_runs 1 "has no list of bench plusargs" --design "$cases/design_no_runs.json" --revision 00000105
run_case truncated 1 "cannot run" --design "$cases/design_truncated.json" --revision 00000105
run_case missing_file 1 "cannot run" --design "$cases/none.json" --revision 00000105
run_case empty_setting 1 "is not 1 to 8 hex digits" --design "$cases/design_pass.json" --revision ""
exit $failed
