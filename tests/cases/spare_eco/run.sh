# Hand-written for the spare cell change test.
set -u

cases=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$cases/../../.." && pwd)
script="$root/scripts/check_spares.py"
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
lef="$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
     $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
if [ ! -d "$platform/lef" ]; then
    echo "FAIL spare cell change test: no kit LEF under $platform, set PLATFORM_DIR or FLOW_HOME"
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
    cp "$cases/layout.def" "$cases/netlist.v" "$cases/spare_cells.tsv" "$cases/changes.tsv" "$cases/scan_chains.txt" \
        "$copy/"
}

# Connect one more spare than the change table lists
fault() {
    (cd "$root" && python3 tests/faults/edit_def.py eco_free_spare "$copy/layout.def" "$copy/changes.tsv") | sed 's/^/  /'
}

eco() {
    run_case "$@" eco --table "$copy/spare_cells.tsv" --changes "$copy/changes.tsv" --def "$copy/layout.def" \
        --netlist "$copy/netlist.v" --chains "$copy/scan_chains.txt" --lef $lef
}

# Good change
fresh
eco good 0 "20 rules passed, 0 failed"

fresh
eco reach_figures 0 "check_spares: nand2      3       37.7    37.7  ( 40.5 0.1 ) to spare_g02_nand2_2"

# Spares outside the change table
fresh
fault
eco free_spare_used_def 1 "FAIL def_unlisted: .*spare_g01_inv_1/A on clk, spare_g01_lo in the spare table"

fresh
sed -i 's/spare_g01_inv_2 (.A(spare_g01_lo))/spare_g01_inv_2 (.A(spare_g01_lo), .Y(n_5))/' "$copy/netlist.v"
eco free_output_used_netlist 1 "FAIL netlist_unlisted: .*spare_g01_inv_2/Y on n_5, open in the spare table"

# Used spares
fresh
sed -i -e 's/ ( spare_g02_nand2_1 B ) + USE SIGNAL ;$/ + USE SIGNAL ;/' \
    -e 's/^\(    - n_3 .*\) + USE SIGNAL ;$/\1 ( spare_g02_nand2_1 B ) + USE SIGNAL ;/' "$copy/layout.def"
eco used_input_def 1 "FAIL def_used: .*spare_g02_nand2_1/B on n_3, n_4 in the change table"

fresh
sed -i 's/spare_g02_sdfh_1 (.CLK(n_1), .D(eco_and)/spare_g02_sdfh_1 (.CLK(n_1), .D(eco_nand)/' "$copy/netlist.v"
eco used_input_netlist 1 "FAIL netlist_used: .*spare_g02_sdfh_1/D on eco_nand, eco_and in the change table"

fresh
sed -i 's/^    - eco_q_n ( spare_g02_sdfh_1 QN ) ( _000102_ B )/& ( PIN scan_out )/' "$copy/layout.def"
eco output_extra_load 1 "FAIL def_used: .*eco_q_n reaches PIN/scan_out, which the change table does not list"

fresh
sed -i '/^spare_g02_inv_1\t.*\tA\t/s/\teco_nand\t/\tn_3\t/' "$copy/changes.tsv"
eco row_not_in_layout 1 "FAIL def_used: .*spare_g02_inv_1/A on eco_nand, n_3 in the change table"

# Moved pins of other cells
fresh
sed -i 's/^\(      ( _000105_ B ) ( spare_g02_nand2_1 B )\) + USE SIGNAL ;$/\1 ( _000102_ B ) + USE SIGNAL ;/' "$copy/layout.def"
eco existing_still_on_old_def 1 "FAIL def_existing: .*_000102_/B still on n_4, moved to eco_q_n in the change table"

fresh
sed -i 's/    .B(eco_q_n),/    .B(n_4),/' "$copy/netlist.v"
eco existing_not_moved_netlist 1 "FAIL netlist_existing: .*_000102_/B still on n_4"

fresh
sed -i 's/^_000102_\tAND2x2_ASAP7_75t_R\t/_000102_\tAND2x4_ASAP7_75t_R\t/' "$copy/changes.tsv"
eco existing_master 1 "FAIL def_existing: .*_000102_ is AND2x2_ASAP7_75t_R, AND2x4_ASAP7_75t_R in the change table"

# Tie nets
fresh
sed -i '/^      ( spare_g02_sdfh_1 SE )$/d' "$copy/layout.def"
eco tied_pin_dropped 1 "FAIL def_tie_reach: .*spare_g02_lo misses spare_g02_sdfh_1/SE"

fresh
sed -i -e '/^      ( spare_g02_sdfh_1 SI )$/d' -e 's/^      ( spare_g01_sdfh_1 SI )$/&\n      ( spare_g02_sdfh_1 SI )/' \
    "$copy/layout.def"
eco tie_net_of_other_group 1 "FAIL def_tie_nets: .*spare_g01_lo reaches spare_g02_sdfh_1/SI"

# Change table against the spare table
fresh
sed -i '/^spare_g02_nand2_1\t.*\tA\t/s/\tspare_g02_lo\t/\tspare_g01_lo\t/' "$copy/changes.tsv"
eco old_net_wrong 1 "FAIL eco_table: .*spare_g02_nand2_1/A has old net spare_g01_lo, spare_g02_lo in the spare table"

fresh
sed -i '/^spare_g02_inv_1\t.*\tY\t/d' "$copy/changes.tsv"
eco pin_row_missing 1 "FAIL eco_table: .*spare_g02_inv_1 has no row for Y"

fresh
sed -i '/^spare_g02_sdfh_1\t.*\tSE\t/s/\tspare_g02_lo\tscan/\tscan_en\tscan/' "$copy/changes.tsv"
eco tied_pin_moved_in_table 1 "FAIL def_used: .*spare_g02_sdfh_1/SE on spare_g02_lo, scan_en in the change table"

fresh
sed -i 's/^spare_g02_inv_1\tINVx2_ASAP7_75t_SL\t/spare_g02_inv_1\tINVx3_ASAP7_75t_SL\t/' "$copy/changes.tsv"
eco master_differs_from_table 1 "FAIL eco_table: .*spare_g02_inv_1/A: master INVx3_ASAP7_75t_SL, INVx2_ASAP7_75t_SL in the spare table"

# Cells, placement and chains
fresh
sed -i 's/spare_g02_nand2_1 NAND2x1_ASAP7_75t_SL + FIXED ( 72306 5400 )/spare_g02_nand2_1 NAND2x1_ASAP7_75t_SL + FIXED ( 72522 5400 )/' \
    "$copy/layout.def"
eco used_spare_moved 1 "FAIL def_placement: .*spare_g02_nand2_1 at ( 72522 5400 ) N, ( 72306 5400 ) N in the table"

fresh
sed -i 's/^    - spare_g02_inv_1 INVx2_ASAP7_75t_SL /    - spare_g02_inv_1 INVx3_ASAP7_75t_SL /' "$copy/layout.def"
eco used_spare_resized 1 "FAIL def_masters: .*spare_g02_inv_1 is INVx3_ASAP7_75t_SL"

fresh
sed -i 's/^ INVx2_ASAP7_75t_SL spare_g02_inv_1 / INVx3_ASAP7_75t_SL spare_g02_inv_1 /' "$copy/netlist.v"
eco used_spare_resized_netlist 1 "FAIL netlist_cells: .*spare_g02_inv_1 is INVx3_ASAP7_75t_SL in the netlist"

fresh
sed -i 's/ u_regs.value\[4\]\$_DFF_P_$/ spare_g02_sdfh_1/' "$copy/scan_chains.txt"
eco used_flop_on_chain 1 "FAIL chain_report: .*chain 0 tail spare_g02_sdfh_1"

# Reach figures
fresh
sed -i 's/^    - spare_g01_inv_2 INVx2_ASAP7_75t_SL /    - spare_g01_inv_2 INVx9_ASAP7_75t_SL /' "$copy/layout.def"
eco free_spare_without_size 1 "FAIL placed_cells: .*INVx9_ASAP7_75t_SL of spare_g01_inv_2 has no SIZE"

fresh
sed -i '/^ROW /d' "$copy/layout.def"
eco no_rows 1 "FAIL row_points: .*no ROW in the DEF"

fresh
sed -i 's/^\(ROW ROW_1 .*\) BY 1 /\1 BY 2 /' "$copy/layout.def"
eco row_unparsable 1 "FAIL row_points: .*layout.def line 9: cannot parse \"ROW ROW_1"

# Unreadable inputs
fresh
sed -i '/^spare_g02_inv_1\t.*\tA\t/s/\teco_nand\t-$/\teco_nand/' "$copy/changes.tsv"
eco changes_line_unparsable 1 "FAIL read_changes: .*changes.tsv line 6: cannot parse"

fresh
sed -i 's/^instance\tmaster\tfunction\tpin/instance\tmaster\tpin/' "$copy/changes.tsv"
eco changes_header 1 "FAIL read_changes: .*changes.tsv line 2: header is not"

fresh
sed -i '3,$d' "$copy/changes.tsv"
eco changes_without_rows 1 "FAIL read_changes: .*changes.tsv holds no changes"

fresh
rm "$copy/changes.tsv"
eco changes_missing 1 "FAIL read_changes: cannot read"

fresh
sed -i '/^NETS /,/^END NETS/d' "$copy/layout.def"
eco def_without_nets 1 "FAIL read_def: .*no complete NETS section"

fresh
run_case usage_error 2 "usage" eco --table "$copy/spare_cells.tsv" --def "$copy/layout.def"

exit $failed
