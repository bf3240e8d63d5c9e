#!/usr/bin/env bash
# ==============================================================
# eqcheck_slice.sh   slice netlist against its RTL with eqcheck
# ==============================================================

set -uo pipefail

work=$1
netlist=$2
label=${3:-slice equivalence}

fail() {
    echo "FAIL $label: $1"
    exit "${2:-5}"
}

# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

for file in "$netlist" $SLICE_RTL "$AGED_CELLS" "$AGED_EDGE_SRAM" "$SLICE_STAGES/ladder.txt" tools/eqcheck_slice.yaml; do
    [ -f "$file" ] || fail "$file is missing"
done

rm -rf "$work"
mkdir -p "$work/in"

# --------------------------------------------------------------
# Reference and candidate
# --------------------------------------------------------------

gatesyn ref --top nbldpc_slice --threads 4 --lib "$AGED_CELLS" --lib "$AGED_EDGE_SRAM" \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" $SLICE_RTL \
    > "$work/ref.log" 2>&1 || fail "the reference was not written, see $work/ref.log"

# The chains' outputs are stitched after synthesis and are compared by
# the scan simulation instead, so they become internal wires here.
sed -e '/^ *scan_out,$/d' -e 's/^ *output \[\([0-9]*\):0\] scan_out;/ wire [\1:0] scan_out;/' \
    "$netlist" > "$work/in/netlist.v"
if grep -q -E '^ *(output .*scan_out|scan_out[,)])' "$work/in/netlist.v"; then
    fail "scan_out could not be taken off $netlist"
fi

cp "$AGED_CELLS" "$work/in/cells.lib"
cp "$AGED_EDGE_SRAM" "$work/in/edge_sram.lib"
cp -r "$SLICE_STAGES" "$work/in/stages"
cp tools/eqcheck_slice.yaml "$work/job.yaml"

# --------------------------------------------------------------
# Proof
# --------------------------------------------------------------

# eqcheck refuses a path through a symbolic link, and build/ is one, so
# it runs in the physical folder.
cd "$(cd "$work" && pwd -P)" || fail "cannot enter $work"
timeout 600 eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
verdict=$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' eqcheck.out | tail -1)

if [ "$status" -eq 0 ]; then
    echo "PASS $label: ${verdict}"
else
    grep -E 'Found difference|suspect' eqcheck.out | head -4 | cut -c1-240
    fail "exit $status ${verdict:-(no verdict, time-out or crash)}" "$status"
fi
