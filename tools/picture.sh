#!/usr/bin/env bash
# ============================================================================
# picture.sh : layout picture of a DEF with openroad, without a display
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

def=$1
png=$2
log=${3:-${png%.png}.log}
rm -f "$png"

PICTURE_DEF=$def PICTURE_PNG=$png PICTURE_UM_PER_PIXEL=${PICTURE_UM_PER_PIXEL:-0.25} QT_QPA_PLATFORM=offscreen \
  openroad -threads "${THREADS:-4}" -no_splash -exit scripts/picture.tcl > "$log" 2>&1 \
  || { tail -20 "$log"; exit 1; }
[ -s "$png" ] || { echo "picture: no image written, see $log"; exit 1; }
