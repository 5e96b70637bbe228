#!/bin/bash
# Four-state simulation

set -u

top=""
log=""
options=(--threads "${SIM_THREADS:-3}" --build-threads "${SIM_THREADS:-3}" --seed 1 --timescale 1ns/1ps)
sources=()

# Translate the project's options into the simulator's
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --log) log=$2; shift 2 ;;
    --gates) options+=(-nospecify); shift ;;
    --no-assertions) options+=(--no-assert); shift ;;
    --library) sources+=(-v "$2"); shift 2 ;;
    --include) options+=(-I"$2"); shift 2 ;;
    --param) options+=(-G "$2"); shift 2 ;;
    -*) echo "sim_four_state: unknown option $1"; exit 2 ;;
    *) sources+=("$1"); shift ;;
  esac
done
if [ -z "$top" ] || [ -z "$log" ]; then
  echo "sim_four_state: --top and --log are required"
  exit 2
fi

# Compile and run at once; the simulator exits 1 on $error or a failed assertion
timeout "${SIM_TIME_LIMIT:-1200}" poppy sim "${options[@]}" --top "$top" "${sources[@]}" > "$log" 2>&1
