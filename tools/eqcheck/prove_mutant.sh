#!/usr/bin/env bash
# Proves the RTL with one patch applied equal to the RTL itself with eqcheck.
# Usage: prove_mutant.sh PATCH WAYS WORK_DIR -- LIBERTY...
set -euo pipefail

patch_file=$1
ways=$2
work=$3
shift 3
[ "${1:-}" = "--" ] || { echo "prove_mutant.sh: expected -- before the Liberty files" >&2; exit 2; }
shift
libs=("$@")

here=$(cd "$(dirname "$0")" && pwd)
gatesyn=${GATESYN:-gatesyn}
eqcheck=${EQCHECK:-eqcheck}
yosys=${YOSYS:-yosys}
budget=${EQCHECK_BUDGET_S:-1800}
threads=${EQCHECK_THREADS:-4}

for input in "$patch_file" "${libs[@]}"; do
    [ -e "$input" ] || { echo "prove_mutant.sh: missing $input" >&2; exit 2; }
done
patch_file=$(cd -P "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")

mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work/in" "$work/src" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in" "$work/src"

# Mutated copy of the RTL
cp -r rtl "$work/src/"
if ! patch -p1 -s -d "$work/src" < "$patch_file"; then
    echo "prove_mutant.sh: $patch_file does not apply to rtl/" >&2
    exit 2
fi
if diff -rq rtl "$work/src/rtl" > /dev/null; then
    echo "prove_mutant.sh: $patch_file changes nothing" >&2
    exit 2
fi

lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done

# Both designs as references, unoptimised
"$gatesyn" ref --top rqc -G "WAYS=$ways" "${lib_words[@]}" \
    --findings "$work/in/golden.findings" -o "$work/in/golden.v" rtl/*.sv
"$gatesyn" ref --top rqc -G "WAYS=$ways" "${lib_words[@]}" \
    --findings "$work/mutant.findings" -o "$work/mutant_words.v" "$work"/src/rtl/*.sv

# The checker takes no word cells in the second design, so Yosys maps the mutant's
# cells one for one to its gate cells. An x there becomes 0, one of the values that
# the x of the golden allows.
liberty_reads=""
for lib in "${libs[@]}"; do
    liberty_reads+="read_liberty -lib $lib; "
done
"$yosys" -q -l "$work/lower.log" -p "$liberty_reads read_verilog -icells $work/mutant_words.v; hierarchy -top rqc; \
    techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $work/in/mutant.v"

golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/golden.findings"; then
    golden_x=dont_care
fi

liberty=""
for lib in "${libs[@]}"; do
    liberty+="${liberty:+, }'$(cd -P "$(dirname "$lib")" && pwd)/$(basename "$lib")'"
done
sed -e "s|@LIBERTY@|$liberty|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@BUDGET@|$budget|" \
    -e "s|@THREADS@|$threads|" "$here/mutant.yaml.in" > "$work/job.yaml"

cd "$work"
start=$(date +%s)
set +e
"$eqcheck" --config job.yaml
status=$?
set -e
echo "eqcheck: $(basename "$patch_file") exit $status after $(( $(date +%s) - start )) s (golden_x $golden_x)"
exit $status
