#!/bin/bash
# ============================================================================
# equivalence.sh
# Equivalence of a layout netlist with the RTL, by eqcheck
# ============================================================================
# usage: equivalence.sh WORK TOP NETLIST STAGES REMOVED_PORTS -- LIBERTY... -- RTL...
# WORK is made afresh. eqcheck refuses paths through links and inputs in its
# own folder, so it runs in the real folder with its inputs one level down.
# EQUIV_CLOCKS names the clocks (clk alone by default). With more than one,
# eqcheck finds no register relation unless its control rule is off; the
# crossings are then left to sign-off's crossing check.

set -euo pipefail
work=$1 top=$2 netlist=$3 stages=$4 removed=$5
shift 5
[ "$1" = "--" ] && shift
libs=()
while [ "$1" != "--" ]; do libs+=("$1"); shift; done
shift
rtl=("$@")

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
root=$(pwd)

# Reference without the scan outputs, which the RTL ties low
remove_args=()
for port in $removed; do remove_args+=(--remove-port "$port"); done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1

# Netlist copy without the same ports, and the synthesis stages as hints
python3 "$root/flow/common/strip_ports.py" "$netlist" "$work/in/net.v" "$top" $removed
cp -r "$stages" "$work/in/stages"

# Liberty may be compressed; the checker reads plain files
liberty=()
for lib in "${libs[@]}"; do
  plain="$work/in/$(basename "${lib%.gz}")"
  case "$lib" in
    *.gz) gzip -dc "$lib" > "$plain" ;;
    *)    cp "$lib" "$plain" ;;
  esac
  liberty+=("'in/$(basename "$plain")'")
done

clocks=(${EQUIV_CLOCKS:-clk})
clock_list=$(printf "'%s', " "${clocks[@]}")
clock_rule=""
[ ${#clocks[@]} -gt 1 ] && clock_rule="control_rule: off"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(IFS=,; echo "${liberty[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
${clock_rule}
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL:-1500}
report_json: 'report.json'
JOB

cd "$work"
eqcheck --config job.yaml > equiv.log 2>&1 && status=0 || status=$?
tail -5 equiv.log
exit $status
