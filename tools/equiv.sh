#!/usr/bin/env bash
# Equivalence of a layout stage with the RTL
set -euo pipefail

stage=${EQUIV_STAGE:?}
top=${DESIGN_TOP:?}
started=$SECONDS

# Work in the real folder
# The checker refuses paths through a symbolic link and inputs in its
# working folder, so it runs in the resolved folder with inputs/ below it.
mkdir -p "$BUILD_DIR/equiv"
run_dir=$(cd -P "$BUILD_DIR/equiv" && pwd)
inputs=$run_dir/inputs
rm -rf "$inputs" "$run_dir/synth"
rm -f "$run_dir"/{job.yaml,report.json,eqcheck.log,eqcheck.out,*.log}
mkdir -p "$inputs"
echo "equiv: $stage against the RTL, work in $run_dir"

# Collect the slow-corner Liberty, macros last
lib_dir=$PLATFORM_DIR/lib/NLDM
libraries=()
for vt in $VT_FLAVOURS; do
    for family in INVBUF SIMPLE AO OA SEQ; do
        libraries+=("$lib_dir"/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*)
    done
done
libraries+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeregfile_64x64.lib")
for library in "${libraries[@]}"; do
    test -f "$library" || { echo "equiv: missing $library"; exit 1; }
done

# Synthesize again for the inner stages
# The same inputs give the same netlist, so the stages describe the one
# that the layout was built from.
step=$SECONDS
echo "equiv: synthesis with inner stages, log in $run_dir/synth.log"
BUILD_DIR=$run_dir/synth SYNTH_STAGES_DIR=$inputs/stages $SYNTH_RUN > "$run_dir/synth.log" 2>&1 \
    || { tail -n 20 "$run_dir/synth.log"; echo "equiv: synthesis FAILED"; exit 1; }
if cmp -s "$run_dir/synth/1_synth.v" "$BUILD_DIR/1_synth.v"; then
    echo "equiv: netlist of this synthesis matches 1_synth.v ($((SECONDS - step)) s)"
else
    echo "equiv: WARNING netlist of this synthesis differs from 1_synth.v, so the stages may guide the search poorly"
fi

# Write the reference from the RTL
step=$SECONDS
reference_options=(--top "$top" -o "$inputs/ref.v" --findings "$inputs/ref.findings")
for library in "${libraries[@]}"; do
    reference_options+=(--lib "$library")
done
for port in $EQUIV_DROP_PORTS; do
    reference_options+=(--remove-port "$port")
done
$SYNTH ref "${reference_options[@]}" $RTL_FILES > "$run_dir/reference.log" 2>&1 \
    || { tail -n 20 "$run_dir/reference.log"; echo "equiv: reference FAILED"; exit 1; }
echo "equiv: reference written ($((SECONDS - step)) s)"
awk '$1 ~ /^(x|z|undriven|latch|full_case|parallel_case|stop)$/ {print "equiv: reference finding: " $0}' "$inputs/ref.findings"

# Write the netlist of the stage, or take a given one
step=$SECONDS
if [ -n "${EQUIV_NETLIST:-}" ]; then
    cp "$EQUIV_NETLIST" "$inputs/net.v"
    echo "equiv: netlist taken from $EQUIV_NETLIST"
else
    NETLIST_STAGE=$stage NETLIST_FILE=$inputs/net.v NETLIST_DROP_PORTS="$EQUIV_DROP_PORTS" \
        $PNR_RUN scripts/write_netlist.tcl > "$run_dir/netlist.log" 2>&1 \
        || { tail -n 20 "$run_dir/netlist.log"; echo "equiv: netlist FAILED"; exit 1; }
    echo "equiv: netlist of $stage written ($((SECONDS - step)) s)"
fi

# Fill in the job
quoted=$(printf "'%s', " "${libraries[@]}")
clocks=$(printf "%s, " $EQUIV_CLOCKS)
constants=$(for pair in $EQUIV_CONSTANTS; do printf "%s: %s, " "${pair%%=*}" "${pair#*=}"; done)
sed -e "s|@TOP@|$top|" \
    -e "s|@LIBERTY_FILES@|${quoted%, }|" \
    -e "s|@CLOCKS@|${clocks%, }|" \
    -e "s|@CONSTANTS@|${constants%, }|" \
    -e "s|@THREADS@|$THREADS|" \
    -e "s|@TIME_LIMIT@|$EQUIV_TIME_LIMIT|" \
    tools/equiv_job.yaml > "$run_dir/job.yaml"

# Run the check
# Only exit 0 is a proof. A search that ends without an answer (2) fails
# as well, because a real difference can end that way.
step=$SECONDS
echo "equiv: checking, at most $EQUIV_TIME_LIMIT s, log in $run_dir/eqcheck.log"
set +e
(cd "$run_dir" && $EQUIV --config job.yaml) 2>&1 | tee "$run_dir/eqcheck.out" | grep --line-buffered -E 'search is at work'
status=${PIPESTATUS[0]}
set -e
grep -E 'diagnosis|Found difference for' "$run_dir/eqcheck.out" | sed 's/^.*\[eqcheck\] /equiv: /' | head -n 12 || true
grep -E 'Verdict' "$run_dir/eqcheck.out" | sed 's/^.*\[eqcheck\] /equiv: /' || true
echo "equiv: check took $((SECONDS - step)) s, $((SECONDS - started)) s in all"

case $status in
    0) echo "equiv: PASS" ;;
    1) echo "equiv: FAIL, the netlist differs from the RTL" ;;
    2) echo "equiv: FAIL, no answer within the limits" ;;
    *) echo "equiv: FAIL, the check could not run (exit $status)" ;;
esac
exit "$status"
