#!/usr/bin/env bash
# Proves with SymbiYosys that mutant 106 (108 of the C0 run) cannot change upd_ok: on
# rqc_tag, that a way that is not valid holds a fetch count of zero, given selects with
# at most one bit set; on the step front end, the replay register and the update
# registers, that their selects have at most one bit set while valid.
# Usage: check_upd_valid.sh [--break] [--rtl RTL_DIR] WORK_DIR
# RTL_DIR is rtl by default; give a revision's tree, such as build/c0/src/rtl, for its RTL.
# With --break each part gets a fault of its own, and every part must fail.
set -euo pipefail

usage="usage: check_upd_valid.sh [--break] [--rtl RTL_DIR] WORK_DIR"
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
tasks=(tag step_fe evict_fill top)

[ -f "$rtl/rqc_tag.sv" ] || { echo "check_upd_valid.sh: no rqc_tag.sv in $rtl" >&2; exit 2; }
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work"/upd_valid_*
cp "$rtl"/*.sv tb/models/icg_cell.sv "$here"/rqc_*_props.sv "$here"/upd_valid.sby "$work/"

# One fault for each part: an update writes the count of a way that is not valid, and
# the three set decoders give more than one bit
break_rtl() {
    local file=$1 from=$2 to=$3
    sed -i "s/$from/$to/" "$work/$file"
    if cmp -s "$rtl/$file" "$work/$file"; then
        echo "check_upd_valid.sh: the fault found nothing to change in $file" >&2
        exit 2
    fi
}
if [ $broken -eq 1 ]; then
    break_rtl rqc_tag.sv "en_count\[b\]    = upd_ok;" "en_count[b]    = 1'b1;"
    break_rtl rqc_step_fe.sv "next_set_oh\[s\] = next_step\[263:260\] == 4'(s);" "next_set_oh[s] = next_step[263:260] >= 4'(s);"
    break_rtl rqc_evict_fill.sv "picked_set_oh\[s\] = picked\[5:2\] == 4'(s);" "picked_set_oh[s] = picked[5:2] >= 4'(s);"
    break_rtl rqc.sv "port_set_oh\[s\] = ix_upd_data\[261:258\] == 4'(s);" "port_set_oh[s] = ix_upd_data[261:258] >= 4'(s);"
fi

# The top part keeps the update registers of rqc and replaces its other modules by
# their ports alone, whose outputs the proof leaves free
cd "$work"
for module in rqc_apb_regs rqc_bank rqc_xbar rqc_tag rqc_step_fe rqc_evict_fill; do
    python3 -c 'import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"^module\s.*?\);", text, re.S | re.M)
if header is None:
    sys.exit("check_upd_valid.sh: no module header in " + sys.argv[1])
open(sys.argv[2], "w").write(header.group(0) + "\nendmodule\n")' "$module.sv" "stub_$module.sv"
done

failed=0
for task in "${tasks[@]}"; do
    status=0
    timeout 1800 sby -f upd_valid.sby "$task" > "$task.log" 2>&1 || status=$?
    result=$(grep -o 'DONE ([A-Z]*' "$task.log" | tail -n 1 | cut -c7-)
    echo "$task: ${result:-no result} (exit $status)"
    if [ $broken -eq 0 ] && [ $status -ne 0 ]; then
        failed=$((failed + 1))
    elif [ $broken -eq 1 ] && { [ $status -eq 0 ] || [ -z "$result" ] || [ "$result" = ERROR ]; }; then
        failed=$((failed + 1))
    fi
done

if [ $broken -eq 1 ]; then
    echo "check_upd_valid.sh: $failed of ${#tasks[@]} faulty parts not found"
else
    echo "check_upd_valid.sh: $failed of ${#tasks[@]} parts not proved"
fi
[ $failed -eq 0 ]
