#!/bin/sh
# ===========================================================================
# reset_crossing_sim.sh  Verilator run of the reset crossing testbench
# ===========================================================================

set -u

fail() {
  echo "reset_crossing_sim: FAIL: $1" >&2
  exit 1
}

# Build folder, the checkout whose RTL is run, and bench defines
# An older release's RTL names some watched signals differently, and the
# bench picks them by a define (-DFIFO_RESET_GATE for releases 1.5 and 1.6).
HERE=$(cd "$(dirname "$0")/.." && pwd) || exit 1
BUILD=${1:-$HERE/build/reset_crossing}
ROOT=${2:-$HERE}
BENCH=$HERE/tb/lkc_reset_crossing_tb.sv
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
[ -f "$ROOT/design.json" ] || fail "missing $ROOT/design.json"
ROOT=$(cd "$ROOT" && pwd) || fail "cannot enter $ROOT"

MODELS="$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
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

# Icarus does not read the concurrent assertion in the two-port wrapper, so
# Verilator runs the RTL as it stands. The object cache is switched off to
# keep the build independent of the home folder.
rm -rf "$BUILD/obj"
OBJCACHE= verilator --binary --build-jobs 4 --timing --assert \
  -DFUNCTIONAL "$@" \
  --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module lkc_reset_crossing_tb \
  --Mdir "$BUILD/obj" \
  -o lkc_reset_crossing \
  $RTL $MODELS "$BENCH" > "$BUILD/compile.log" 2>&1
status=$?
grep '%Error' "$BUILD/compile.log"
[ $status -eq 0 ] || fail "verilator exited with $status, see $BUILD/compile.log"
[ -x "$BUILD/obj/lkc_reset_crossing" ] || fail "no simulation binary in $BUILD/obj"

# ===========================================================================
# Run
# ===========================================================================

echo "reset_crossing_sim: RTL from $ROOT${*:+ ($*)}"
"$BUILD/obj/lkc_reset_crossing" > "$BUILD/sim.log" 2>&1
status=$?
grep '^RESET-CROSSING ' "$BUILD/sim.log"
[ $status -eq 0 ] || fail "simulation exited with $status, see $BUILD/sim.log"

last=$(grep '^RESET-CROSSING ' "$BUILD/sim.log" | tail -n 1)
[ "$last" = "RESET-CROSSING PASS" ] || fail "no RESET-CROSSING PASS line"

echo "reset_crossing_sim: PASS"
