#!/usr/bin/env bash
# Proves with SymbiYosys that every fill writes one way, and a filling one
# Usage: check_fill_list.sh [--break] B0_RTL_DIR WORK_DIR
#        check_fill_list.sh [--break] --rtl RTL_DIR WORK_DIR
# The first form proves A0 (rtl) and B0. The second proves part s0 and one fill part on the
# modules of RTL_DIR, such as build/c0/src/rtl, named a0, b0 or c0 after the ports of its
# rqc_tag.
set -euo pipefail

usage="usage: check_fill_list.sh [--break] {B0_RTL_DIR | --rtl RTL_DIR} WORK_DIR"
broken=0
rtl=
while [ $# -gt 0 ]; do
    case $1 in
        --break) broken=1; shift ;;
        --rtl) rtl=${2:?$usage}; shift 2 ;;
        -*) echo "$usage" >&2; exit 2 ;;
        *) break ;;
    esac
done
if [ -z "$rtl" ]; then
    b0_rtl=${1:?$usage}
    shift
fi
work=${1:?$usage}
here=$(cd "$(dirname "$0")" && pwd)

mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work"/fill_list_* "$work"/rqc_tag.sv "$work"/rqc_tag_b0.sv "$work"/rqc_tag_c0.sv
cp tb/models/icg_cell.sv "$work/"
cp "$here/rqc_formal_cells.v" "$here/rqc_fill_list_props.sv" "$here/rqc_s0_decode_props.sv" "$here/fill_list.sby" "$work/"

if [ -z "$rtl" ]; then
    [ -f "$b0_rtl/rqc_tag.sv" ] || { echo "check_fill_list.sh: no rqc_tag.sv in $b0_rtl" >&2; exit 2; }
    revisions=(a0 b0)
    files=(rqc_tag.sv rqc_tag_b0.sv)
    cp rtl/rqc_tag.sv rtl/rqc_evict_fill.sv rtl/rqc_step_fe.sv rtl/rqc_clock_gate.sv "$work/"
    cp "$b0_rtl/rqc_tag.sv" "$work/rqc_tag_b0.sv"
else
    [ -f "$rtl/rqc_tag.sv" ] || { echo "check_fill_list.sh: no rqc_tag.sv in $rtl" >&2; exit 2; }
    if grep -q '^ *input  *logic *set_waiting,' "$rtl/rqc_tag.sv"; then
        revisions=(c0)
        files=(rqc_tag_c0.sv)
    elif grep -q '^ *input  *logic *evict_hit_clear,' "$rtl/rqc_tag.sv"; then
        revisions=(b0)
        files=(rqc_tag_b0.sv)
    else
        revisions=(a0)
        files=(rqc_tag.sv)
    fi
    cp "$rtl/rqc_evict_fill.sv" "$rtl/rqc_step_fe.sv" "$rtl/rqc_clock_gate.sv" "$work/"
    cp "$rtl/rqc_tag.sv" "$work/${files[0]}"
    echo "check_fill_list.sh: $rtl, part ${revisions[0]}"
fi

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
    tasks=(s0 "${revisions[@]/%/_target}")
    for file in "${files[@]}"; do
        plant "$work/$file" 'val_filling\[b\] = alloc_fill;' "val_filling[b] = 1'b0;"
    done
    plant "$work/rqc_step_fe.sv" 'next_bank_oh\[b\] = next_step\[259:258\] == 2'"'"'(b);' \
        'next_bank_oh[b] = next_step[260:259] == 2'"'"'(b);'
else
    tasks=(s0 "${revisions[@]}")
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
