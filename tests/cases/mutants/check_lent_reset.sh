#!/usr/bin/env bash
# Proves with SymbiYosys that mutant 29 of C0 (the reset value of step_lent_q inverted) cannot
# change an output: a shadow of the flop with the mutant's reset value gives the same lend
# term as the flop in every cycle of the C0 rqc_tag, given s0_valid low after a core reset.
# Usage: check_lent_reset.sh [--break] --rtl RTL_DIR WORK_DIR
# RTL_DIR is the C0 tree's, build/c0/src/rtl (make c0-tree). With --break the assumption on s0_valid goes,
# and the proof must fail with a trace.
set -euo pipefail

usage="usage: check_lent_reset.sh [--break] --rtl RTL_DIR WORK_DIR"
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
[ -n "$rtl" ] || { echo "$usage" >&2; exit 2; }
work=${1:?$usage}
here=$(cd "$(dirname "$0")" && pwd)

[ -f "$rtl/rqc_tag.sv" ] || { echo "check_lent_reset.sh: no rqc_tag.sv in $rtl" >&2; exit 2; }
grep -q 'step_lent_q' "$rtl/rqc_tag.sv" || { echo "check_lent_reset.sh: $rtl/rqc_tag.sv has no step_lent_q" >&2; exit 2; }

mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work"/lent_reset_* "$work"/rqc_tag_c0.sv
cp "$here/rqc_tag_lent_props.sv" "$here/lent_reset.sby" "$work/"
cp "$rtl/rqc_tag.sv" "$work/rqc_tag_c0.sv"
echo "check_lent_reset.sh: $rtl/rqc_tag.sv"

if [ $broken -eq 1 ]; then
    before=$(md5sum < "$work/rqc_tag_lent_props.sv")
    sed -i '/assume (!s0_valid);  \/\/ s0_valid reset/d' "$work/rqc_tag_lent_props.sv"
    if [ "$(md5sum < "$work/rqc_tag_lent_props.sv")" = "$before" ]; then
        echo "check_lent_reset.sh: the fault found nothing to change" >&2
        exit 2
    fi
fi

cd "$work"
status=0
start=$(date +%s)
timeout 1800 sby -f lent_reset.sby c0 > c0.log 2>&1 || status=$?
result=$({ grep -o 'DONE ([A-Z]*' c0.log || true; } | tail -n 1 | cut -c7-)
echo "c0: ${result:-no result} (exit $status) in $(( $(date +%s) - start )) s"
if [ $broken -eq 0 ]; then
    [ $status -eq 0 ] && [ "$result" = PASS ] || { echo "check_lent_reset.sh: not proved"; exit 1; }
    echo "check_lent_reset.sh: proved"
else
    if [ "$result" = FAIL ] && grep -q 'failed assertion rqc_tag.*lent_props' c0.log; then
        grep -m1 'failed assertion' c0.log | sed 's/^.*summary: *//'
        echo "check_lent_reset.sh: the fault was found"
    else
        echo "check_lent_reset.sh: the fault was not found"
        exit 1
    fi
fi
