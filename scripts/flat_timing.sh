#!/bin/bash
# ============================================================================
# flat_timing.sh
# Flat timing of mse_tx at every corner and mode
# ============================================================================
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${FLAT_OUT:-build/flat}
corners=${FLAT_CORNERS:-slow fast}
modes=${FLAT_MODES:-func shift}
export FLAT_OUT=$out

sessions=""
for corner in $corners; do
  for mode in $modes; do
    sessions="$sessions $corner/$mode"
  done
done
export FLAT_SESSIONS=${sessions# }

# ============================================================================
# Liberty of each corner
# ============================================================================
# The top's list holds every SRAM but no SLVT, which only the frame
# partition's own stages load, so both levels' lists are joined.
libraries() {
  for level in mse_tx mse_frame; do
    make -s --no-print-directory -C flow LEVEL=$level \
      --eval='print-%: ; @echo $($*)' print-VIEW_LIBS_$1 || return 1
  done | tr ' ' '\n' | awk 'NF && !seen[$0]++' | tr '\n' ' '
}

# ============================================================================
# Sessions
# ============================================================================
mkdir -p "$out"
rm -f "$out"/summary.txt "$out"/*/result.txt

failed=0
for corner in $corners; do
  if ! FLAT_LIBS=$(libraries $corner) || [ -z "$FLAT_LIBS" ]; then
    echo "FAIL no Liberty list for corner $corner"
    failed=1
    continue
  fi
  export FLAT_LIBS
  for mode in $modes; do
    mkdir -p "$out/$corner-$mode"
    echo "== $corner $mode"
    FLAT_CORNER=$corner FLAT_MODE=$mode \
      sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl \
      2>&1 | tee "$out/$corner-$mode/flat.log" | grep -E '^(ESTIMATE|clock arrival|missing|partitions|connected|parasitics|annotated|  unannotated|SPEF|SDC|setup|hold|bus|untimed|worst|PASS|FAIL|Error)'
    if [ "${PIPESTATUS[0]}" -ne 0 ]; then
      failed=1
    fi
  done
done

if [ ! -f "$out/summary.txt" ]; then
  echo "FAIL no summary written"
  exit 1
fi
cat "$out/summary.txt"
exit $failed
