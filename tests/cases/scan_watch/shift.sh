# Scan shift test with watched flops on a final netlist
# Give the build folder of a final layout (its netlist and reports/) and a
# flop of its order report. Every run writes into a folder of its own.
set -u

if [ $# -ne 2 ]; then
    echo "usage: shift.sh BUILD_FOLDER FLOP"
    exit 2
fi
build=$(cd "$1" && pwd)
flop=$2
root=$(cd "$(dirname "$0")/../../.." && pwd)
netlist="$build/${FINAL_STAGE:-6_final}.v"
for input in "$netlist" "$build/reports/scan_chains.txt" "$build/reports/scan_order.txt"; do
    [ -s "$input" ] || { echo "FAIL scan watch shift test: cannot run without $input"; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# Run the shift test on a copy of the reports, hold its exit code to the
# expected one and look for its message in the output and the log
run_case() {
    local name=$1 expected=$2 message=$3 status=0
    shift 3
    echo "running $name"
    make -C "$root" --no-print-directory scan-shift BUILD="$work/$name" SCAN_NETLIST="$netlist" \
        SCAN_REPORT="$work/$name/reports/scan_chains.txt" SIM_THREADS="${SIM_THREADS:-2}" \
        SCAN_WATCH="${*//\$/\$\$}" >"$work/output" 2>&1 || status=$?
    cat "$work/output" "$work/$name/logs/sim/scan_shift.log" >"$work/log" 2>/dev/null
    { grep -s "^scan_shift: watched " "$work/$name/logs/sim/scan_shift.log"
      grep -s -m 2 -E "^scan_shift: .* at cycle [0-9]+ reads " "$work/$name/logs/sim/scan_shift.log"; } >"$work/watch"
    if [ $(( status != 0 )) -ne "$expected" ]; then
        sed 's/^/  /' "$work/output"
        echo "FAIL $name: exit $status, $([ "$expected" -eq 0 ] && echo 0 || echo "not 0") expected"
        failed=1
    elif ! grep -q -- "$message" "$work/log"; then
        sed 's/^/  /' "$work/output"
        echo "FAIL $name: output lacks \"$message\""
        failed=1
    else
        grep -E "^(scan_watch|scan_shift|make): " "$work/output" | sed 's/^/  /'
        sed 's/^/  /' "$work/watch"
        echo "PASS $name"
    fi
}

# Copy the reports for a case
fresh() {
    mkdir -p "$work/$1/reports"
    cp "$build/reports/scan_chains.txt" "$build/reports/scan_order.txt" "$work/$1/reports/"
}

# Move the flop one place toward scan_out (1) or toward scan_in (-1) in a
# copy of the order report, past a neighbour that is a flop of its chain
move() {
    awk -v flop="  $2" -v step="$3" '
        { line[NR] = $0 }
        $0 == flop { at = NR }
        END {
            other = at + step
            if (!at || other < 1 || other > NR || line[other] !~ /^  / || line[other] ~ /lockup/) exit 1
            line[at] = line[other]; line[other] = flop
            for (i = 1; i <= NR; i++) print line[i]
        }' "$build/reports/scan_order.txt" >"$work/$1/reports/scan_order.txt"
}

escaped=$(printf '%s' "$flop" | sed 's/[][\.*^$]/\\&/g')

# Flop at its place in the order report
fresh good
run_case good 0 "scan_shift: watched $escaped on chain [0-9]* at position [0-9]* of [0-9]*: loaded [0-9]* bits (both values), unloaded [1-9][0-9]* bits, 0 mismatches" "$flop"

# Flops that the order report does not list
absent=$(sed -n 's/^ *DFFASRHQN[^ ]* \\\([^ ]*\) .*/\1/p' "$netlist" | head -n 1)
if [ -z "$absent" ]; then
    echo "FAIL absent_from_order: no reset flop in $netlist"
    failed=1
else
    fresh absent_from_order
    run_case absent_from_order 1 "scan_watch: FAIL .* is not in .*scan_order.txt" "$absent"
fi

fresh unknown_name
run_case unknown_name 1 "scan_watch: FAIL ${escaped}_unknown is not in .*scan_order.txt" "${flop}_unknown"

# Order report with the flop one place off
for step in 1 -1; do
    name=position_off_by_$step
    fresh $name
    if ! move $name "$flop" $step; then
        echo "FAIL $name: $flop has no flop neighbour to swap with"
        failed=1
        continue
    fi
    run_case $name 1 "scan_shift: watched $escaped on chain [0-9]* at position .*, [1-9][0-9]* mismatches" "$flop"
done

# Both reports with the parity of the flop's chain flipped, which only the
# unloading side and the chain compare can see
name=parity_flipped
fresh $name
chain=$(awk -v flop="  $flop" '/^chain / { chain = $2 } $0 == flop { print chain }' "$build/reports/scan_order.txt")
flip() { sed -i -E -e "$1"'s/ true( |$)/ parity\1/' -e "$1"'s/ invert( |$)/ true\1/' -e "$1"'s/ parity( |$)/ invert\1/' "$2"; }
flip "/^$chain /" "$work/$name/reports/scan_chains.txt"
flip "/^chain $chain /" "$work/$name/reports/scan_order.txt"
run_case $name 1 "scan_shift: watched $escaped on chain $chain .* [1-9][0-9]* mismatches (0 loading, [1-9][0-9]* unloading)" "$flop"

exit $failed
