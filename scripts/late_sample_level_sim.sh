#!/bin/sh
# ===========================================================================
# late_sample_level_sim.sh  sample reset run with its level one edge late
# ===========================================================================

set -u

fail() {
  echo "late_sample_level_sim: FAIL: $1" >&2
  exit 1
}

# Build folder, the checkout whose RTL is run, and bench defines
# Release 1.6 carries the sample reset level in the core domain, and the
# bench takes its net, inner stage and clock from LKC_SAMPLE_LEVEL_NET,
# LKC_SAMPLE_LEVEL_STAGE and LKC_SAMPLE_LEVEL_CLOCK.
HERE=$(cd "$(dirname "$0")/.." && pwd) || exit 1
BUILD=${1:-$HERE/build/late_sample_level}
ROOT=${2:-$HERE}
BENCH=$HERE/tb/lkc_tb.sv
PDK_REF=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
SRAM=$PDK_REF/sg13g2_sram/verilog
CELLS=$PDK_REF/sg13g2_stdcell/verilog

if [ $# -gt 2 ]; then
  shift 2
else
  set --
fi
for define in "$@"; do
  case $define in
    -D?*) ;;
    *)    fail "not a define: $define" ;;
  esac
done

# ===========================================================================
# Tools and inputs
# ===========================================================================

command -v verilator >/dev/null 2>&1 || fail "verilator not found"
command -v make >/dev/null 2>&1 || fail "make not found"
command -v timeout >/dev/null 2>&1 || fail "timeout not found"
[ -f "$ROOT/design.json" ] || fail "missing $ROOT/design.json"
ROOT=$(cd "$ROOT" && pwd) || fail "cannot enter $ROOT"

MODELS="$HERE/tb/lkc_sram_2p_model.sv
$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$CELLS/sg13g2_stdcell.v
$CELLS/sg13g2_udp.v"

for file in "$BENCH" $MODELS; do
  [ -f "$file" ] || fail "missing $file"
done

RTL=""
for file in $(grep -o '"rtl/[^"]*\.sv"' "$ROOT/design.json" | tr -d '"'); do
  [ -f "$ROOT/$file" ] || fail "missing $ROOT/$file"
  RTL="$RTL $ROOT/$file"
done
[ -n "$RTL" ] || fail "no RTL files in $ROOT/design.json"

mkdir -p "$BUILD" || fail "cannot create $BUILD"
BUILD=$(cd "$BUILD" && pwd)

# ===========================================================================
# Build
# ===========================================================================

# The force of the level net is compiled only with LKC_LATE_SAMPLE_LEVEL,
# since the design's own bench may not reach inside the design.
rm -rf "$BUILD/obj"
OBJCACHE= verilator --binary --build-jobs 4 --timing --assert \
  -DFUNCTIONAL -DUNIT_DELAY= -DLKC_LATE_SAMPLE_LEVEL "$@" \
  --timescale 1ns/1ps \
  --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module lkc_tb \
  --Mdir "$BUILD/obj" \
  -o lkc_tb \
  $RTL $MODELS "$BENCH" > "$BUILD/compile.log" 2>&1
status=$?
grep '%Error' "$BUILD/compile.log"
[ $status -eq 0 ] || fail "verilator exited with $status, see $BUILD/compile.log"
[ -x "$BUILD/obj/lkc_tb" ] || fail "no simulation binary in $BUILD/obj"

# ===========================================================================
# Run
# ===========================================================================

echo "late_sample_level_sim: RTL from $ROOT${*:+ ($*)}"
cd "$HERE" || fail "cannot enter $HERE"
timeout 300 "$BUILD/obj/lkc_tb" +test=reset_smp +late_sample_level +period_ns=7.299 > "$BUILD/sim.log" 2>&1
status=$?
grep '^ERROR ' "$BUILD/sim.log"
[ $status -ne 124 ] || fail "time-out after 300 s, see $BUILD/sim.log"
[ $status -eq 0 ] || fail "simulation exited with $status, see $BUILD/sim.log"
grep -q '^BENCH FAIL' "$BUILD/sim.log" && fail "BENCH FAIL, see $BUILD/sim.log"

last=$(grep '^BENCH ' "$BUILD/sim.log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || fail "no BENCH PASS line"

echo "late_sample_level_sim: PASS"
