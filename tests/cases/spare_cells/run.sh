# Hand-written for the spare cell test.
set -u

cases=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$cases/../../.." && pwd)
script="$root/scripts/check_spares.py"
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
lef="$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
     $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
if [ ! -d "$platform/lef" ]; then
    echo "FAIL spare cell test: no kit LEF under $platform, set PLATFORM_DIR or FLOW_HOME"
    exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
copy="$work/case"
failed=0

# Run one case, hold its exit code to the expected one and look for its message
run_case() {
    local name=$1 expected=$2 message=$3 status=0
    shift 3
    echo "running $name"
    python3 "$script" "$@" >"$work/log" 2>&1 || status=$?
    if [ "$status" -ne "$expected" ]; then
        sed 's/^/  /' "$work/log"
        echo "FAIL $name: exit $status, $expected expected"
        failed=1
    elif [ -n "$message" ] && ! grep -q -- "$message" "$work/log"; then
        sed 's/^/  /' "$work/log"
        echo "FAIL $name: output lacks \"$message\""
        failed=1
    else
        grep -E "^(PASS|FAIL) |usage" "$work/log" | sed 's/^/  /'
        echo "PASS $name"
    fi
}

# Start a case from the good inputs
fresh() {
    rm -rf "$copy"
    mkdir "$copy"
    cp "$cases/layout.def" "$cases/netlist.v" "$cases/spare_cells.tsv" "$cases/scan_chains.txt" "$copy/"
}

# Damage the copied DEF with a layout fault mode
fault() {
    (cd "$root" && python3 tests/faults/edit_def.py "$1" "$copy/layout.def") | sed 's/^/  /'
}

integrity() {
    run_case "$@" integrity --table "$copy/spare_cells.tsv" --def "$copy/layout.def" --netlist "$copy/netlist.v" \
        --chains "$copy/scan_chains.txt"
}

reach() {
    local name=$1 expected=$2 message=$3
    shift 3
    run_case "$name" "$expected" "$message" reach --table "$copy/spare_cells.tsv" --def "$copy/layout.def" --lef $lef "$@"
}

# Integrity of the table, DEF, netlist and chain report
fresh
integrity good 0 "15 rules passed, 0 failed"

fresh
fault spare_moved
integrity spare_moved 1 "FAIL def_placement: .*spare_g01_inv_1 at ( 8748 10800 )"

fresh
sed -i 's/^\(    - spare_g01_xnor2 .*\) + FIXED /\1 + PLACED /' "$copy/layout.def"
integrity spare_not_fixed 1 "FAIL def_placement: .*spare_g01_xnor2 is PLACED"

fresh
sed -i 's/^    - spare_g02_nand2_2 NAND2x1_ASAP7_75t_SL /    - spare_g02_nand2_2 NAND2x2_ASAP7_75t_SL /' "$copy/layout.def"
integrity spare_resized 1 "FAIL def_masters: .*spare_g02_nand2_2 is NAND2x2_ASAP7_75t_SL"

fresh
fault spare_output_used
integrity output_used_def 1 "FAIL def_outputs: .*spare_g01_inv_1/Y on n_1"

fresh
sed -i 's/spare_g02_inv_1 (.A(spare_g02_lo), .Y())/spare_g02_inv_1 (.A(spare_g02_lo), .Y(n_5))/' "$copy/netlist.v"
integrity output_used_netlist 1 "FAIL netlist_outputs: .*spare_g02_inv_1/Y on n_5"

fresh
sed -i -e 's/ ( spare_g02_xor2 B )$//' -e 's/^    - n_2 /    - n_2 ( spare_g02_xor2 B ) /' "$copy/layout.def"
integrity input_on_design_net_def 1 "FAIL def_inputs: .*spare_g02_xor2/B on n_2"

fresh
sed -i 's/spare_g01_nand3 (.A(spare_g01_lo), .B(spare_g01_lo)/spare_g01_nand3 (.A(spare_g01_lo), .B(n_3)/' "$copy/netlist.v"
integrity input_on_design_net_netlist 1 "FAIL netlist_inputs: .*spare_g01_nand3/B on n_3"

fresh
fault spare_scan_enable
integrity scan_enable 1 "FAIL def_flop_pins: .*spare_g01_sdfh_1/SE on scan_en"

fresh
sed -i -e 's/ ( spare_g02_dffasr SETN )//' \
    -e 's/^    - spare_g01_hi ( spare_g01_tiehi H )/& ( spare_g02_dffasr SETN )/' "$copy/layout.def"
integrity tie_net_of_other_group 1 "FAIL def_tie_nets: .*spare_g01_hi reaches spare_g02_dffasr/SETN"

fresh
sed -i '/spare_g02_nand3/d' "$copy/spare_cells.tsv" "$copy/netlist.v" "$copy/layout.def"
sed -i 's/^COMPONENTS 50 ;/COMPONENTS 49 ;/' "$copy/layout.def"
integrity group_missing_kind 1 "FAIL groups_complete: .*group g02 has 0 nand3, 1 expected"

fresh
sed -i 's/ u_regs.value\[4\]\$_DFF_P_$/ spare_g01_sdfh_2/' "$copy/scan_chains.txt"
integrity spare_on_chain 1 "FAIL chain_report: .*chain 0 tail spare_g01_sdfh_2"

fresh
sed -i '/^spare_g01_sdfh_2\t/s/\tFS\t/\t/' "$copy/spare_cells.tsv"
integrity table_line_unparsable 1 "FAIL read_table: .*spare_cells.tsv line 20: cannot parse"

fresh
sed -i 's/( 8100 11070 ) FS/( 8100 ) FS/' "$copy/layout.def"
integrity def_line_unparsable 1 "FAIL read_def: .*layout.def line 40: cannot parse"

fresh
sed -i '/^NETS /,/^END NETS/d' "$copy/layout.def"
integrity def_without_nets 1 "FAIL read_def: .*no complete NETS section"

fresh
rm "$copy/netlist.v"
integrity netlist_missing 1 "FAIL read_netlist: cannot read"

# Reach and share
# The test layout holds few design cells, so the cases other than share_over
# allow a large share.
fresh
reach reach_good 0 "PASS reach: largest 38.0 um at _000103_" --max-share 85

fresh
sed -i 's/_000103_ BUFx2_ASAP7_75t_R + PLACED ( 48600 16200 ) N/_000103_ BUFx2_ASAP7_75t_R + PLACED ( 40014 21330 ) FS/' \
    "$copy/layout.def"
reach reach_over 1 "FAIL reach: largest 42.5 um at _000103_ (group g01)" --max-share 85

fresh
reach share_over 1 "FAIL share: .*(84.44 %).*84.44 % over 2.00 %"

fresh
sed -i '/spare_g02_nand3/d' "$copy/spare_cells.tsv" "$copy/layout.def"
sed -i 's/^COMPONENTS 50 ;/COMPONENTS 49 ;/' "$copy/layout.def"
reach reach_group_missing_kind 1 "FAIL complete_groups: 1 of 2 groups complete" --max-share 85

fresh
sed -i 's/_000102_ AND2x2_ASAP7_75t_R /_000102_ AND2x9_ASAP7_75t_R /' "$copy/layout.def"
reach master_without_size 1 "FAIL placed_cells: .*AND2x9_ASAP7_75t_R of _000102_ has no SIZE" --max-share 85

fresh
sed -i 's/( 8100 11070 ) FS/( 8100 ) FS/' "$copy/layout.def"
reach reach_def_line_unparsable 1 "FAIL read_def: .*layout.def line 40: cannot parse" --max-share 85

fresh
run_case usage_error 2 "usage" reach --table "$copy/spare_cells.tsv"

exit $failed
