#!/usr/bin/env bash
# Proves with SymbiYosys that mutant 13 cannot change an output: on rqc_tag of A0 and of
# B0, that the pseudo-LRU bits of a set are read for a victim only after a touch has
# written both of them since the core reset, given selects with at most one bit set, one
# set for all ways, and fills that write a filling way (make check-fill-target asserts the
# last in the bench runs of both revisions).
# Usage: check_plru_reset.sh [--break] B0_RTL_DIR WORK_DIR
#        check_plru_reset.sh [--break] --rtl RTL_DIR WORK_DIR
# The first form proves A0 (rtl) and B0. The second proves one part on the rqc_tag of
# RTL_DIR, such as build/c0/src/rtl, named a0, b0 or c0 after its ports.
# With --break a miss no longer touches the way it takes, and every part must fail.
set -euo pipefail

usage="usage: check_plru_reset.sh [--break] {B0_RTL_DIR | --rtl RTL_DIR} WORK_DIR"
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
rm -rf "$work"/plru_reset_* "$work"/rqc_tag.sv "$work"/rqc_tag_b0.sv "$work"/rqc_tag_c0.sv
cp "$here/rqc_tag_plru_props.sv" "$here/plru_reset.sby" "$work/"

if [ -z "$rtl" ]; then
    [ -f "$b0_rtl/rqc_tag.sv" ] || { echo "check_plru_reset.sh: no rqc_tag.sv in $b0_rtl" >&2; exit 2; }
    tasks=(a0 b0)
    files=(rqc_tag.sv rqc_tag_b0.sv)
    cp rtl/rqc_tag.sv "$work/rqc_tag.sv"
    cp "$b0_rtl/rqc_tag.sv" "$work/rqc_tag_b0.sv"
else
    [ -f "$rtl/rqc_tag.sv" ] || { echo "check_plru_reset.sh: no rqc_tag.sv in $rtl" >&2; exit 2; }
    if grep -q '^ *input  *logic *set_waiting,' "$rtl/rqc_tag.sv"; then
        tasks=(c0)
        files=(rqc_tag_c0.sv)
    elif grep -q '^ *input  *logic *evict_hit_clear,' "$rtl/rqc_tag.sv"; then
        tasks=(b0)
        files=(rqc_tag_b0.sv)
    else
        tasks=(a0)
        files=(rqc_tag.sv)
    fi
    cp "$rtl/rqc_tag.sv" "$work/${files[0]}"
    echo "check_plru_reset.sh: $rtl/rqc_tag.sv, part ${tasks[0]}"
fi

if [ $broken -eq 1 ]; then
    for file in "${files[@]}"; do
        before=$(md5sum < "$work/$file")
        sed -i 's/assign touch = step_take & (resident | write_init | alloc_fill);/assign touch = step_take \& (resident | write_init);/' "$work/$file"
        if [ "$(md5sum < "$work/$file")" = "$before" ]; then
            echo "check_plru_reset.sh: the fault found nothing to change in $file" >&2
            exit 2
        fi
    done
fi

cd "$work"
failed=0
for task in "${tasks[@]}"; do
    status=0
    timeout 1800 sby -f plru_reset.sby "$task" > "$task.log" 2>&1 || status=$?
    result=$(grep -o 'DONE ([A-Z]*' "$task.log" | tail -n 1 | cut -c7-)
    echo "$task: ${result:-no result} (exit $status)"
    if [ $broken -eq 0 ] && [ $status -ne 0 ]; then
        failed=$((failed + 1))
    elif [ $broken -eq 1 ] && { [ $status -eq 0 ] || [ -z "$result" ] || [ "$result" = ERROR ]; }; then
        failed=$((failed + 1))
    fi
done

if [ $broken -eq 1 ]; then
    echo "check_plru_reset.sh: $failed of ${#tasks[@]} faulty parts not found"
else
    echo "check_plru_reset.sh: $failed of ${#tasks[@]} parts not proved"
fi
[ $failed -eq 0 ]
