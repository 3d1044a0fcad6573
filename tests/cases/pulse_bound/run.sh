# Hand-written for the pulse bound check.
set -u

cases=$(cd "$(dirname "$0")" && pwd)
script="$cases/../../../scripts/check_pulse_bound.py"
key=own:mux_pulse_netlist
failed=0

# Run one case, hold its exit code to the expected one and look for its message
run_case() {
    local name=$1 expected=$2 message=$3 status=0 output
    shift 3
    echo "running $name"
    output=$(python3 "$script" --key $key "$@" 2>&1) || status=$?
    if [ "$status" -ne "$expected" ] || ! grep -q -- "$message" <<< "$output"; then
        sed 's/^/  /' <<< "$output"
        echo "FAIL $name: exit $status, $expected expected, looking for \"$message\""
        failed=1
    else
        grep -E "^check_pulse_bound" <<< "$output" | sed 's/^/  /'
        echo "PASS $name"
    fi
}

run_case met 0 "4 of 4 met over 1 runs" --pending "$cases/none" "$cases/met.log"
run_case missed_open 0 "2 of 4 MISSED, open under $key" --pending "$cases/pending_row" "$cases/missed.log"
run_case missed_no_row 1 "FAIL, 2 of 4 MISSED and no row $key" --pending "$cases/pending_other" "$cases/missed.log"
run_case missed_no_list 1 "FAIL, 2 of 4 MISSED and no row $key" --pending "$cases/none" "$cases/missed.log"
run_case met_row_left 1 "FAIL, every pulse is met, so the row $key must leave" --pending "$cases/pending_row" "$cases/met.log"
run_case shortest_of_runs 0 "core_clk low: shortest 0.437 ns in missed" --pending "$cases/pending_row" "$cases/met.log" "$cases/missed.log"
run_case row_without_reason 1 "needs its reason" --pending "$cases/pending_bare" "$cases/missed.log"
run_case truncated 1 "cannot run: .*truncated.log has 3 of the 4 pulse lines" --pending "$cases/pending_row" "$cases/truncated.log"
run_case missing_log 1 "cannot run" --pending "$cases/pending_row" "$cases/none.log"
exit $failed
