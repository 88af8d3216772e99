#!/usr/bin/env bash
# ============================================================================
# sim.sh : runs a four-state simulation in poppy
# ============================================================================
set -euo pipefail

arguments=(sim --threads "${THREADS:-2}")
while [ $# -gt 0 ]; do
  case $1 in
    --files)      arguments+=(-f "$2"); shift 2 ;;
    --top)        arguments+=(--top "$2"); shift 2 ;;
    --seed)       arguments+=(--seed "$2"); shift 2 ;;
    --timescale)  arguments+=(--timescale "$2"); shift 2 ;;
    --parameter)  arguments+=(-G "$2"); shift 2 ;;
    --no-specify) arguments+=(-nospecify); shift ;;
    *)            arguments+=("$1"); shift ;;
  esac
done

exec poppy "${arguments[@]}"
