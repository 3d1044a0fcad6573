# Hand-written for the frozen figures test.
set -u

cases=$(cd "$(dirname "$0")" && pwd)
script="$cases/../../../scripts/frozen_figures.py"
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
        grep -E "^(PASS|FAIL) |cannot run" <<< "$output" | sed 's/^/  /'
        echo "PASS $name"
    fi
}

run_case good 0 "PASS nets_rerouted: 3" --report "$cases/report_pass.json" --routes "$cases/routes.tsv"
run_case cell_added 1 "FAIL cells: cells_added 1" --report "$cases/report_added.json" --routes "$cases/routes.tsv"
run_case more_nets 1 "FAIL nets_rerouted: 5" --report "$cases/report_more_nets.json" --routes "$cases/routes.tsv"
run_case missing_figure 1 "has no figure cells_resized" --report "$cases/report_missing.json" --routes "$cases/routes.tsv"
run_case missing_report 1 "cannot run" --report "$cases/none.json" --routes "$cases/routes.tsv"
run_case not_routes 1 "is not a route table" --report "$cases/report_pass.json" --routes "$cases/report_pass.json"
exit $failed
