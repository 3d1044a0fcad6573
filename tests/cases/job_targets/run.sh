# Hand-written for the job target test.
set -u

cases=$(cd "$(dirname "$0")" && pwd)
script="$cases/../../../scripts/job_targets.py"
failed=0

# Run one case and hold its exit code to the expected one
run_case() {
    local name=$1 report=$2 limit=$3 expected=$4 status=0
    echo "running $name"
    if [ -n "$report" ]; then
        python3 "$script" --report "$cases/$report" --census "$cases/census.csv" \
            --max-hold-buffers "$limit" --max-cell-power-mw 19.0 > /dev/null 2>&1 || status=$?
    else
        python3 "$script" --census "$cases/census.csv" --max-hold-buffers "$limit" > /dev/null 2>&1 || status=$?
    fi
    if [ "$status" -eq "$expected" ]; then
        echo "PASS $name"
    else
        echo "FAIL $name: exit $status, $expected expected"
        failed=1
    fi
}

run_case both_met report_pass.json 3 0
run_case census_alone "" 3 0
run_case buffers_over report_pass.json 2 1
run_case power_over report_fail.json 3 1
run_case figure_missing report_missing.json 3 1

exit $failed
