#!/bin/bash
# ============================================================================
# simulate.sh : Poppy run of a testbench file list
# ============================================================================
# simulate.sh rtl|gate FILE_LIST TOP LOG
set -uo pipefail

mode=$1
file_list=$2
top=$3
log=$4

options=(--top "$top" --seed 1 --threads 4 --build-threads 4)
case $mode in
  rtl)  ;;
  gate) options+=(-nospecify) ;;
  *)    echo "simulate.sh: unknown mode $mode" >&2; exit 2 ;;
esac

poppy sim -f "$file_list" "${options[@]}" > "$log" 2>&1
