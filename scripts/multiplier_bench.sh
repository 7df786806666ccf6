#!/bin/sh
# ===========================================================================
# multiplier_bench.sh  unit bench of lkc_complex_multiplier
# ===========================================================================

set -u

RTL=rtl/lkc_complex_multiplier.sv
BENCH=tests/cases/multiplier_bench.sv
WORK=build/multiplier_bench
PAIRS="12x12 12x16 16x16"
JOBS=4

fail() {
  echo "multiplier_bench: FAIL: $1" >&2
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    -r) RTL=$2; shift 2 ;;
    -w) WORK=$2; shift 2 ;;
    -p) PAIRS=$2; shift 2 ;;
    -j) JOBS=$2; shift 2 ;;
    *)  fail "unknown option $1" ;;
  esac
done

command -v verilator > /dev/null 2>&1 || fail "verilator not found"
[ -f "$RTL" ] || fail "missing $RTL"
[ -f "$BENCH" ] || fail "missing $BENCH"
mkdir -p "$WORK" || fail "cannot create $WORK"

# ===========================================================================
# Build and run at each width pair
# ===========================================================================

status=0
for pair in $PAIRS; do
  rm -rf "${WORK:?}/$pair"
  mkdir -p "$WORK/$pair"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module multiplier_bench -GA_WIDTH=${pair%x*} -GB_WIDTH=${pair#*x} \
    -j "$JOBS" --Mdir "$WORK/$pair" -o multiplier_bench "$BENCH" "$RTL" \
    > "$WORK/$pair/build.log" 2>&1
  if [ $? -ne 0 ]; then
    status=1
    echo "FAIL  $pair not built, see $WORK/$pair/build.log"
    continue
  fi

  "$WORK/$pair/multiplier_bench" > "$WORK/$pair/run.log" 2>&1
  grep -E '^MISMATCH' "$WORK/$pair/run.log" | head -n 5
  result=$(grep -E '^MULTIPLIER (PASS|FAIL)' "$WORK/$pair/run.log")
  echo "$pair  ${result:-no result, see $WORK/$pair/run.log}"
  case $result in
    "MULTIPLIER PASS"*) ;;
    *) status=1 ;;
  esac
done

if [ $status -ne 0 ]; then
  echo "MULTIPLIER BENCH FAIL"
  exit 1
fi
echo "MULTIPLIER BENCH PASS"
