#!/usr/bin/env bash
# Proves with SymbiYosys that mutant 7 cannot change an output of rqc_evict_fill (scan_en low)
# Usage: check_entry_gate.sh [--break] WORK_DIR
set -euo pipefail

broken=0
if [ "${1:-}" = "--break" ]; then
    broken=1
    shift
fi
work=${1:?usage: check_entry_gate.sh [--break] WORK_DIR}
here=$(cd "$(dirname "$0")" && pwd)

mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work"/part_* "$work"/mutant

# The mutated copy, renamed so that both copies elaborate side by side
mkdir -p "$work/mutant/rtl"
cp rtl/rqc_evict_fill.sv "$work/mutant/rtl/"
if ! patch -p1 -s -d "$work/mutant" < "$here/007.patch"; then
    echo "check_entry_gate.sh: 007.patch does not apply to rtl/rqc_evict_fill.sv" >&2
    exit 2
fi
if cmp -s rtl/rqc_evict_fill.sv "$work/mutant/rtl/rqc_evict_fill.sv"; then
    echo "check_entry_gate.sh: 007.patch changes nothing" >&2
    exit 2
fi
sed -i 's/^module rqc_evict_fill #(/module rqc_evict_fill_mutant #(/' "$work/mutant/rtl/rqc_evict_fill.sv"
grep -q '^module rqc_evict_fill_mutant #(' "$work/mutant/rtl/rqc_evict_fill.sv" \
    || { echo "check_entry_gate.sh: no module header to rename in the mutated copy" >&2; exit 2; }

# One part normally. With --break, two parts, each with a fault in both copies that the
# proof must catch as an output difference: a reader of entry 19 that ignores its valid
# bit, and a gate of entry 19 that opens while the entry is valid.
if [ $broken -eq 1 ]; then
    parts=(reader gate)
else
    parts=(miter)
fi

plant() {
    local file=$1 from=$2 to=$3
    local before
    before=$(md5sum < "$file")
    sed -i "s/$from/$to/" "$file"
    if [ "$(md5sum < "$file")" = "$before" ]; then
        echo "check_entry_gate.sh: the fault found nothing to change in $file" >&2
        exit 2
    fi
}

failed=0
for part in "${parts[@]}"; do
    dir=$work/part_$part
    mkdir -p "$dir"
    cp rtl/rqc_evict_fill.sv rtl/rqc_clock_gate.sv tb/models/icg_cell.sv "$here/rqc_formal_cells.v" \
        "$here/rqc_entry_gate_props.sv" "$here/entry_gate.sby" "$dir/"
    cp "$work/mutant/rtl/rqc_evict_fill.sv" "$dir/rqc_evict_fill_mutant.sv"

    for file in "$dir/rqc_evict_fill.sv" "$dir/rqc_evict_fill_mutant.sv"; do
        case $part in
            reader) plant "$file" 'same_handle\[i\]   = entry_valid_q\[i\] & ' 'same_handle[i]   = (entry_valid_q[i] | i == 19) \& ' ;;
            gate) plant "$file" 'assign entry_gate\[i\] = enqueue & free_oh\[i\];' 'assign entry_gate[i] = enqueue \& (free_oh[i] | i == 19);' ;;
        esac
    done

    status=0
    start=$(date +%s)
    (cd "$dir" && timeout "${ENTRY_GATE_TIMEOUT_S:-900}" sby -f entry_gate.sby > sby.log 2>&1) || status=$?
    result=$({ grep -o 'DONE ([A-Z]*' "$dir/sby.log" || true; } | tail -n 1 | cut -c7-)
    echo "$part: ${result:-no result} (exit $status) in $(( $(date +%s) - start )) s"
    if [ $broken -eq 0 ]; then
        [ $status -eq 0 ] && [ "$result" = PASS ] || failed=$((failed + 1))
    elif [ "$result" = FAIL ] && grep -q 'failed assertion rqc_entry_gate_miter.outputs_equal .* step [0-9]' "$dir/sby.log"; then
        grep -m1 'failed assertion rqc_entry_gate_miter.outputs_equal' "$dir/sby.log" | sed 's/^.*summary: *//'
    else
        failed=$((failed + 1))
    fi
done

if [ $broken -eq 1 ]; then
    echo "check_entry_gate.sh: $failed of ${#parts[@]} faults not found as an output difference"
else
    echo "check_entry_gate.sh: $failed of ${#parts[@]} parts not proved"
fi
[ $failed -eq 0 ]
