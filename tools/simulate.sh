#!/usr/bin/env bash
# simulate.sh [--gates] [--threads N] [--seed N] [--timeout SECONDS] TOP FILES.f LOG [+PLUSARG ...]
# Poppy compiles and runs the file list in four states, every register and net starting at x. --gates leaves
# out the cells' specify blocks, so that a netlist runs with zero delay. The exit code is Poppy's: 1 on $error,
# a failed assertion or a fatal message.
set -euo pipefail

gates=0
threads=1
seed=1
timeout=600
while [ $# -gt 0 ]; do
  case $1 in
    --gates) gates=1 ;;
    --threads) threads=$2; shift ;;
    --seed) seed=$2; shift ;;
    --timeout) timeout=$2; shift ;;
    -*) echo "simulate.sh: unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
  shift
done
if [ $# -lt 3 ]; then
  echo "simulate.sh: needs TOP FILES.f LOG" >&2
  exit 2
fi
top=$1
list=$2
log=$3
shift 3

options=(sim --top "$top" -f "$list" --seed "$seed" --threads "$threads" --build-threads "$threads")
if [ "$gates" -eq 1 ]; then
  options+=(-nospecify)
fi

mkdir -p "$(dirname "$log")"
set +e
timeout "$timeout" poppy "${options[@]}" "$@" > "$log" 2>&1
status=$?
set -e
if [ $status -eq 124 ]; then
  echo "simulate.sh: stopped after $timeout s" >> "$log"
fi
exit $status
