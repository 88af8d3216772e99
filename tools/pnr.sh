#!/usr/bin/env bash
# ============================================================================
# pnr.sh : runs an OpenROAD layout script in laypnr
# ============================================================================
set -euo pipefail

options=(-threads "${THREADS:-4}" -no_splash -exit)
if [ "${1:-}" = --log ]; then
  options+=(-log "$2")
  shift 2
fi

exec laypnr "${options[@]}" "$@"
