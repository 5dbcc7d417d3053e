#!/bin/bash
# ============================================================================
# simulate.sh
# Four-state simulation of a testbench by poppy
# ============================================================================
# usage: simulate.sh [--netlist] [--seed N] [--timeout SECONDS] TOP LIST LOG [+PLUSARG...]
# LIST holds one source per line. --netlist turns the cell models' specify
# blocks off, so kit cells run as zero-delay logic from an unknown start.
# The exit status is the simulator's; a run that prints nothing fails too.

set -uo pipefail
netlist=() seed=1 timeout=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=(-nospecify); shift ;;
    --seed)    seed=$2; shift 2 ;;
    --timeout) timeout=$2; shift 2 ;;
    *) break ;;
  esac
done
top=$1 list=$2 log=$3
shift 3

limit=()
[ -n "$timeout" ] && limit=(timeout "$timeout")
"${limit[@]}" poppy sim --threads 1 --top "$top" --seed "$seed" "${netlist[@]}" \
  -f "$list" "$@" > "$log" 2>&1
status=$?
if [ $status -eq 0 ] && [ ! -s "$log" ]; then
  echo "simulate.sh: the simulator printed nothing" >> "$log"
  status=1
fi
exit $status
