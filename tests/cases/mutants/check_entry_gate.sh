#!/usr/bin/env bash
# Proves with SymbiYosys that mutant 7 cannot change an output of rqc_evict_fill (scan_en low)
# Usage: check_entry_gate.sh [--break] [--rtl RTL_DIR] WORK_DIR
# RTL_DIR is rtl by default; give a revision's tree, such as build/c0/src/rtl, for its RTL.
set -euo pipefail

usage="usage: check_entry_gate.sh [--break] [--rtl RTL_DIR] WORK_DIR"
broken=0
rtl=rtl
while [ $# -gt 0 ]; do
    case $1 in
        --break) broken=1; shift ;;
        --rtl) rtl=${2:?$usage}; shift 2 ;;
        -*) echo "$usage" >&2; exit 2 ;;
        *) break ;;
    esac
done
work=${1:?$usage}
here=$(cd "$(dirname "$0")" && pwd)

[ -f "$rtl/rqc_evict_fill.sv" ] || { echo "check_entry_gate.sh: no rqc_evict_fill.sv in $rtl" >&2; exit 2; }

# C0 adds the outputs set_waiting and retry_due and the registers behind them, which the
# miter compares as well
if grep -q '^ *output logic *set_waiting,' "$rtl/rqc_evict_fill.sv"; then
    task=c0
else
    task=a0
fi
echo "check_entry_gate.sh: $rtl/rqc_evict_fill.sv, miter $task"

mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work"/part_* "$work"/mutant

# The mutated copy, renamed so that both copies elaborate side by side
mkdir -p "$work/mutant/rtl"
cp "$rtl/rqc_evict_fill.sv" "$work/mutant/rtl/"
if ! patch -p1 -s --fuzz=0 -d "$work/mutant" < "$here/007.patch"; then
    echo "check_entry_gate.sh: 007.patch does not apply to $rtl/rqc_evict_fill.sv" >&2
    exit 2
fi
if cmp -s "$rtl/rqc_evict_fill.sv" "$work/mutant/rtl/rqc_evict_fill.sv"; then
    echo "check_entry_gate.sh: 007.patch changes nothing" >&2
    exit 2
fi
sed -i 's/^module rqc_evict_fill #(/module rqc_evict_fill_mutant #(/' "$work/mutant/rtl/rqc_evict_fill.sv"
grep -q '^module rqc_evict_fill_mutant #(' "$work/mutant/rtl/rqc_evict_fill.sv" \
    || { echo "check_entry_gate.sh: no module header to rename in the mutated copy" >&2; exit 2; }

# One part normally. With --break, two parts, each with a fault in both copies that the
# miter must catch as an output difference: a reader of entry 19 that ignores its valid
# bit, and a gate of entry 19 that opens while the entry is valid. They run as a bounded
# search on the outputs alone, since the invariants may fail first.
if [ $broken -eq 1 ]; then
    parts=(reader gate)
    task=${task}_outputs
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
    cp "$rtl/rqc_evict_fill.sv" "$rtl/rqc_clock_gate.sv" tb/models/icg_cell.sv "$here/rqc_formal_cells.v" \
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
    # The A0 miter closed in 501 s and the C0 one in 1,540 s beside other jobs; a time-out fails
    (cd "$dir" && timeout "${ENTRY_GATE_TIMEOUT_S:-3600}" sby -f entry_gate.sby "$task" > sby.log 2>&1) || status=$?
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
