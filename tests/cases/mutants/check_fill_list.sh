#!/usr/bin/env bash
# Proves with SymbiYosys that every fill of A0 and B0 writes one way, and a filling one
# Usage: check_fill_list.sh [--break] B0_RTL_DIR WORK_DIR
set -euo pipefail

broken=0
if [ "${1:-}" = "--break" ]; then
    broken=1
    shift
fi
b0_rtl=${1:?usage: check_fill_list.sh [--break] B0_RTL_DIR WORK_DIR}
work=${2:?usage: check_fill_list.sh [--break] B0_RTL_DIR WORK_DIR}
here=$(cd "$(dirname "$0")" && pwd)

[ -f "$b0_rtl/rqc_tag.sv" ] || { echo "check_fill_list.sh: no rqc_tag.sv in $b0_rtl" >&2; exit 2; }
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work"/fill_list_*
cp rtl/rqc_tag.sv rtl/rqc_evict_fill.sv rtl/rqc_step_fe.sv rtl/rqc_clock_gate.sv tb/models/icg_cell.sv "$work/"
cp "$b0_rtl/rqc_tag.sv" "$work/rqc_tag_b0.sv"
cp "$here/rqc_formal_cells.v" "$here/rqc_fill_list_props.sv" "$here/rqc_s0_decode_props.sv" "$here/fill_list.sby" "$work/"

plant() {
    local file=$1 from=$2 to=$3
    local before
    before=$(md5sum < "$file")
    sed -i "s/$from/$to/" "$file"
    if [ "$(md5sum < "$file")" = "$before" ]; then
        echo "check_fill_list.sh: the fault found nothing to change in $file" >&2
        exit 2
    fi
}

# With --break the misses of both revisions leave their way free, and the S0 register
# decodes its bank from the wrong handle bits. The fill parts then run without their
# invariants, as a bounded search from reset, so that what fails is the fill target itself.
if [ $broken -eq 1 ]; then
    tasks=(s0 a0_target b0_target)
    for file in rqc_tag.sv rqc_tag_b0.sv; do
        plant "$work/$file" 'val_filling\[b\] = alloc_fill;' "val_filling[b] = 1'b0;"
    done
    plant "$work/rqc_step_fe.sv" 'next_bank_oh\[b\] = next_step\[259:258\] == 2'"'"'(b);' \
        'next_bank_oh[b] = next_step[260:259] == 2'"'"'(b);'
else
    tasks=(s0 a0 b0)
fi

cd "$work"
failed=0
for task in "${tasks[@]}"; do
    status=0
    start=$(date +%s)
    timeout "${FILL_LIST_TIMEOUT_S:-900}" sby -f fill_list.sby "$task" > "$task.log" 2>&1 || status=$?
    result=$({ grep -o 'DONE ([A-Z]*' "$task.log" || true; } | tail -n 1 | cut -c7-)
    echo "$task: ${result:-no result} (exit $status) in $(( $(date +%s) - start )) s"
    if [ $broken -eq 0 ]; then
        [ $status -eq 0 ] && [ "$result" = PASS ] || failed=$((failed + 1))
    elif [ "$result" != FAIL ]; then
        failed=$((failed + 1))
    elif [ "$task" != s0 ]; then
        if grep -q 'failed assertion rqc_fill_list_top.fill_target .* step [0-9]' "$task.log"; then
            grep -m1 'failed assertion rqc_fill_list_top.fill_target' "$task.log" | sed 's/^.*summary: *//'
        else
            echo "$task: failed, but not on the fill target"
            failed=$((failed + 1))
        fi
    fi
done

if [ $broken -eq 1 ]; then
    echo "check_fill_list.sh: $failed of ${#tasks[@]} faulty parts not found"
else
    echo "check_fill_list.sh: $failed of ${#tasks[@]} parts not proved"
fi
[ $failed -eq 0 ]
