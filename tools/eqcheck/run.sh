#!/usr/bin/env bash
# Proves a netlist of rqc equal to the RTL with eqcheck.
# Usage: run.sh NETLIST STAGES WAYS WORK_DIR [--flip-gate] -- LIBERTY...
# EQCHECK_RTL_DIR names the RTL folder (rtl by default), for a revision's own tree.
# EQCHECK_RESET, a map such as "{rst_n: 0}", has both designs start from that reset, held for
# EQCHECK_RESET_CYCLES ticks. EQCHECK_LADDER_NAMES=1 renames the hints' registers to the
# netlist's where only the cell-kind suffix differs (ladder_names.py).
set -euo pipefail

netlist=$1
stages=$2
ways=$3
work=$4
shift 4
flip=()
if [ "${1:-}" = "--flip-gate" ]; then
    flip=(--flip-gate)
    shift
fi
[ "${1:-}" = "--" ] || { echo "run.sh: expected -- before the Liberty files" >&2; exit 2; }
shift
libs=("$@")

here=$(cd "$(dirname "$0")" && pwd)
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
budget=${EQCHECK_BUDGET_S:-3600}
rtl_dir=${EQCHECK_RTL_DIR:-rtl}
threads=${EQCHECK_THREADS:-8}

if ! ls "$rtl_dir"/*.sv > /dev/null 2>&1; then
    echo "run.sh: no RTL in $rtl_dir" >&2
    exit 2
fi
for input in "$netlist" "$stages/ladder.txt" "${libs[@]}"; do
    [ -e "$input" ] || { echo "run.sh: missing $input" >&2; exit 2; }
done

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done

# Reference without the scan outputs, which the RTL ties low
"$gatesyn" ref --top rqc -G "WAYS=$ways" "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" "$rtl_dir"/*.sv

# Netlist copy without the scan outputs
python3 "$here/copy_netlist.py" "$netlist" "$work/in/netlist.v" --remove-port scan_out "${flip[@]}"

cp -r "$stages" "$work/in/stages"

# A metal-only revision keeps the earlier flip-flops, whose names may differ from the
# ladder's in their cell-kind suffix
if [ -n "${EQCHECK_LADDER_NAMES:-}" ]; then
    python3 "$here/ladder_names.py" "$work/in/stages/ladder.txt" "$work/in/netlist.v" || exit 2
fi

# An x in the reference may take any value only where the RTL leaves one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.findings"; then
    golden_x=dont_care
fi

liberty=""
for lib in "${libs[@]}"; do
    liberty+="${liberty:+, }'$(cd -P "$(dirname "$lib")" && pwd)/$(basename "$lib")'"
done
sed -e "s|@LIBERTY@|$liberty|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@BUDGET@|$budget|" \
    -e "s|@THREADS@|$threads|" \
    "$here/job.yaml.in" > "$work/job.yaml"
if [ -n "${EQCHECK_RESET:-}" ]; then
    printf 'reset: %s\nreset_cycles: %s\n' "$EQCHECK_RESET" "${EQCHECK_RESET_CYCLES:-4}" >> "$work/job.yaml"
fi

cd "$work"
start=$(date +%s)
set +e
"$eqcheck" --config job.yaml
status=$?
set -e
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s (golden_x $golden_x)"
exit $status
