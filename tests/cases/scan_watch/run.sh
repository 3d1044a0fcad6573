# Hand-written for the scan watch test.
set -u

cases=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$cases/../../.." && pwd)
script="$root/scripts/scan_watch.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
copy="$work/case"
failed=0

# Run one case, hold its exit code to the expected one and look for its message
run_case() {
    local name=$1 expected=$2 message=$3 status=0
    shift 3
    echo "running $name"
    python3 "$script" --order "$copy/scan_order.txt" --chains "$copy/scan_chains.txt" --netlist "$copy/netlist.v" \
        --out "$copy/out" "$@" >"$work/log" 2>&1 || status=$?
    if [ "$status" -ne "$expected" ]; then
        sed 's/^/  /' "$work/log"
        echo "FAIL $name: exit $status, $expected expected"
        failed=1
    elif [ -n "$message" ] && ! grep -q -- "$message" "$work/log"; then
        sed 's/^/  /' "$work/log"
        echo "FAIL $name: output lacks \"$message\""
        failed=1
    else
        tail -n 1 "$work/log" | sed 's/^/  /'
        echo "PASS $name"
    fi
}

# Start a case from the good inputs
fresh() {
    rm -rf "$copy"
    mkdir "$copy"
    cp "$cases/scan_order.txt" "$cases/scan_chains.txt" "$cases/netlist.v" "$copy/"
}

# Compare a written file with the expected one
same() {
    if ! diff -u "$cases/expected_$1" "$copy/out/scan_$1" >"$work/diff" 2>&1; then
        sed 's/^/  /' "$work/diff"
        echo "FAIL $2: scan_$1 differs from expected_$1"
        failed=1
    fi
}

# Flops on both chains, one behind the lockup latch
fresh
run_case good 0 "2 flops watched" 'u_regs.select_revision$_DFF_P_' 'u_link.window[0]$_DFF_P_'
grep -q 'select_revision\$_DFF_P_ (SDFHx2_ASAP7_75t_R) is on chain 1 at position 2 of 4' "$work/log" \
    || { echo "FAIL good: select_revision not at position 2 of chain 1"; failed=1; }
grep -q 'window\[0\]\$_DFF_P_ (SDFHx1_ASAP7_75t_R) is on chain 0 at position 1 of 3' "$work/log" \
    || { echo "FAIL good: window[0] not at position 1 of chain 0"; failed=1; }
same watch.svh good
same watch.txt good

fresh
run_case no_flop 0 "no flop watched"
grep -q '^`define SCAN_WATCH_COUNT 0$' "$copy/out/scan_watch.svh" || { echo "FAIL no_flop: count is not 0"; failed=1; }
[ ! -s "$copy/out/scan_watch.txt" ] || { echo "FAIL no_flop: scan_watch.txt is not empty"; failed=1; }

# Flops that are on no chain
fresh
run_case not_in_order 1 'FAIL u_clocking.u_core_reset.stage\[0\]\$_DFF_PN0_ is not in' \
    'u_clocking.u_core_reset.stage[0]$_DFF_PN0_'

fresh
run_case unknown_name 1 'FAIL u_regs.select_revison\$_DFF_P_ is not in' 'u_regs.select_revison$_DFF_P_'

fresh
sed -i -e '/^  u_regs.select_revision/d' -e '1a\  u_regs.select_revision$_DFF_P_' "$copy/scan_order.txt"
sed -i 's/^1     core        4 /1     core        3 /' "$copy/scan_chains.txt"
run_case on_no_chain 1 'FAIL u_regs.select_revision\$_DFF_P_ is in .* but on no chain' 'u_regs.select_revision$_DFF_P_'

fresh
sed -i 's/^  u_regs.select_id\$_DFF_P_$/&\n  u_regs.select_revision$_DFF_P_/' "$copy/scan_order.txt"
sed -i 's/^1     core        4 /1     core        5 /' "$copy/scan_chains.txt"
run_case listed_twice 1 'FAIL u_regs.select_revision\$_DFF_P_ is listed 2 times' 'u_regs.select_revision$_DFF_P_'

fresh
run_case lockup_latch 1 'FAIL u_clocking.scan_lockup_link is the lockup latch of chain 0' 'u_clocking.scan_lockup_link'

# Netlist without the flop or its QN pin
fresh
sed -i '/\\u_regs.select_revision\$_DFF_P_ /,/;$/d' "$copy/netlist.v"
run_case not_in_netlist 1 'FAIL u_regs.select_revision\$_DFF_P_ is not an instance of' 'u_regs.select_revision$_DFF_P_'

fresh
sed -i '/\\u_regs.select_revision\$_DFF_P_ /,/;$/s/\.QN(/.Q(/' "$copy/netlist.v"
run_case no_qn_pin 1 'FAIL u_regs.select_revision\$_DFF_P_ (SDFHx2_ASAP7_75t_R) has no QN pin' 'u_regs.select_revision$_DFF_P_'

# Order and chain reports that disagree or cannot be read
fresh
sed -i 's/^1     core        4 /1     core        5 /' "$copy/scan_chains.txt"
run_case length_differs 1 'FAIL chain 1 of .* holds 4 flops, .* gives 5' 'u_regs.select_revision$_DFF_P_'

fresh
sed -i 's/^chain 1 core scan_in\[1\] scan_out\[1\] invert$/chain 1 core scan_in[1] scan_out[1] true/' "$copy/scan_order.txt"
run_case parity_differs 1 'FAIL .*chain 1 is core true, .* gives core invert' 'u_regs.select_revision$_DFF_P_'

fresh
sed -i '/^chain 1 /,$d' "$copy/scan_order.txt"
run_case chain_missing 1 'FAIL .* lists chains \[0\], .* lists \[0, 1\]' 'u_link.window[0]$_DFF_P_'

fresh
sed -i 's/^chain 1 core /chain 1 /' "$copy/scan_order.txt"
run_case order_line_unparsable 1 'FAIL .*scan_order.txt:7: cannot parse' 'u_regs.select_revision$_DFF_P_'

fresh
rm "$copy/scan_order.txt"
run_case order_missing 1 'FAIL cannot read' 'u_regs.select_revision$_DFF_P_'

exit $failed
