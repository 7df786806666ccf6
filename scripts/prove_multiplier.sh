#!/bin/sh
# ===========================================================================
# prove_multiplier.sh  equivalence proof of lkc_complex_multiplier
# ===========================================================================

set -u

RTL=rtl/lkc_complex_multiplier.sv
WORK=build/multiplier_proof
PAIRS="12x12 12x16 16x16"
JOBS=4
LIMIT=600
SELFTEST=0
HERE=$(cd "$(dirname "$0")" && pwd)
SELF=$HERE/prove_multiplier.sh

fail() {
  echo "prove_multiplier: FAIL: $1" >&2
  exit 1
}

now() {
  date +%s.%N
}

# Last step of the chain, as multiplier_step counts it
last_step() {
  digits=$(( ($2 + 1) / 2 ))
  width=$(( $1 + $2 + 1 ))
  rows=$(( 2 * digits + 3 ))
  compressors=0
  while [ $rows -gt 2 ]; do
    compressors=$(( compressors + rows / 3 ))
    rows=$(( 2 * (rows / 3) + rows % 3 ))
  done
  echo $(( compressors + 2 * (width - digits) + 3 + width + 1 ))
}

# ===========================================================================
# Workers, called back through xargs
# ===========================================================================

# One AIG: PAIR NETWORK
if [ "${1:-}" = "--build" ]; then
  pair=$2
  network=$3
  name=$(echo "$network" | tr ':' '_')
  start=$(now)
  PROVE_RTL=$RTL_FILE PROVE_OUTPUT=$WORK_DIR/$pair/$name PROVE_NETWORK=$network \
  PROVE_A_WIDTH=${pair%x*} PROVE_B_WIDTH=${pair#*x} \
    timeout $LIMIT yosys -q -e 'Resizing' -l "$WORK_DIR/$pair/$name.log" \
      -c "$HERE/prove_multiplier.tcl" > /dev/null 2>&1
  status=$?
  seconds=$(echo "$(now) - $start" | bc)
  if [ $status -eq 0 ] && [ -s "$WORK_DIR/$pair/$name.aig" ]; then
    echo "$seconds" > "$WORK_DIR/$pair/$name.built"
  else
    echo "FAIL  $pair $network not built (yosys exited with $status, see $WORK_DIR/$pair/$name.log)"
  fi
  exit 0
fi

# One obligation: PAIR INDEX LEFT RIGHT
if [ "${1:-}" = "--check" ]; then
  pair=$2
  result=$WORK_DIR/$pair/check_$3
  start=$(now)
  timeout $(( LIMIT + 60 )) yosys-abc -c "&cec -T $LIMIT $WORK_DIR/$pair/$4.aig $WORK_DIR/$pair/$5.aig" \
    > "$result.log" 2>&1
  seconds=$(echo "$(now) - $start" | bc)
  case $(grep 'Networks are' "$result.log" | tail -n 1) in
    "Networks are equivalent."*) state=EQUIVALENT ;;
    *"NOT EQUIVALENT"*)          state=DIFFERENT ;;
    *)                           state=UNDECIDED ;;
  esac
  echo "$state $4 $5 $seconds" > "$result.txt"
  exit 0
fi

# ===========================================================================
# Options and tools
# ===========================================================================

while [ $# -gt 0 ]; do
  case $1 in
    -r) RTL=$2; shift 2 ;;
    -w) WORK=$2; shift 2 ;;
    -p) PAIRS=$2; shift 2 ;;
    -j) JOBS=$2; shift 2 ;;
    -s) SELFTEST=1; shift ;;
    *)  fail "unknown option $1" ;;
  esac
done

for tool in yosys yosys-abc timeout xargs bc; do
  command -v $tool > /dev/null 2>&1 || fail "$tool not found"
done
[ -f "$RTL" ] || fail "missing $RTL"
for file in prove_multiplier.tcl prove_multiplier.sv prove_multiplier.v; do
  [ -f "$HERE/$file" ] || fail "missing scripts/$file"
done

mkdir -p "$WORK" || fail "cannot create $WORK"
WORK_DIR=$(cd "$WORK" && pwd)
RTL_FILE=$(cd "$(dirname "$RTL")" && pwd)/$(basename "$RTL")
export RTL_FILE WORK_DIR LIMIT

# ===========================================================================
# Self-test on a wrong Booth recoding
# ===========================================================================

# The digit 111 (minus zero) is made positive, so its row becomes zero
# while the next row still adds the negation bit. The proof must find the
# unit different from step 0 and from nothing else.
if [ $SELFTEST -eq 1 ]; then
  mkdir -p "$WORK_DIR/wrong"
  wrong=$WORK_DIR/wrong/lkc_complex_multiplier.sv
  sed 's/negative = bits\[2\];/negative = bits[2] \& ~(bits[1] \& bits[0]);/' "$RTL_FILE" > "$wrong"
  cmp -s "$RTL_FILE" "$wrong" && fail "the wrong recoding was not applied to $RTL"
  diff "$RTL_FILE" "$wrong"

  sh "$SELF" -r "$wrong" -w "$WORK_DIR/proof" -p "${PAIRS%% *}" -j "$JOBS" > "$WORK_DIR/proof.log" 2>&1
  status=$?
  grep -E '^(FAIL|[0-9]+x[0-9]+ |MULTIPLIER)|^      ' "$WORK_DIR/proof.log"

  failures=$(grep -c '^FAIL' "$WORK_DIR/proof.log")
  if [ $status -ne 0 ] && [ "$failures" -eq 1 ] && grep -q '^FAIL  .* unit = step 0: DIFFERENT' "$WORK_DIR/proof.log"; then
    echo "MULTIPLIER PROOF SELFTEST PASS (the proof fails on the wrong recoding)"
    exit 0
  fi
  echo "MULTIPLIER PROOF SELFTEST FAIL (expected exactly one failure, unit = step 0: DIFFERENT)"
  exit 1
fi

# ===========================================================================
# Proof at each width pair
# ===========================================================================

# Obligations: the unit with its register stages joined equals step 0,
# step s equals step s+1 with the words they share free, each step built
# from the words of both its pairs is the same network, and the last step
# equals the reference
status=0
started=$(now)
for pair in $PAIRS; do
  pair_started=$(now)
  rm -rf "${WORK_DIR:?}/$pair"
  mkdir -p "$WORK_DIR/$pair"
  last=$(last_step ${pair%x*} ${pair#*x})

  # Networks
  : > "$WORK_DIR/$pair/builds"
  echo "$pair unit" >> "$WORK_DIR/$pair/builds"
  echo "$pair reference" >> "$WORK_DIR/$pair/builds"
  step=0
  while [ $step -lt $last ]; do
    for network in cut:$step:$step cut:$(( step + 1 )):$step joined:$step:$step joined:$(( step + 1 )):$step; do
      echo "$pair $network" >> "$WORK_DIR/$pair/builds"
    done
    step=$(( step + 1 ))
  done
  xargs -P "$JOBS" -L 1 sh "$SELF" --build < "$WORK_DIR/$pair/builds" > "$WORK_DIR/$pair/build_failures"
  if [ -s "$WORK_DIR/$pair/build_failures" ]; then
    status=1
    cat "$WORK_DIR/$pair/build_failures"
    echo "$pair  networks not built, no obligation checked"
    continue
  fi

  # Both sides of every obligation have the same ports in the same order
  inputs=$(grep -c '^input ' "$WORK_DIR/$pair/unit.map")
  outputs=$(grep -c '^output ' "$WORK_DIR/$pair/unit.map")
  if [ "$inputs" -ne $(( 2 * ${pair%x*} + 2 * ${pair#*x} )) ] || [ "$outputs" -ne $(( 2 * (${pair%x*} + ${pair#*x} + 1) )) ]; then
    status=1
    echo "FAIL  $pair unit has $inputs inputs and $outputs outputs"
    continue
  fi
  mismatch=0
  for map in "$WORK_DIR/$pair"/reference.map "$WORK_DIR/$pair"/joined_*.map; do
    cmp -s "$map" "$WORK_DIR/$pair/unit.map" || { mismatch=1; echo "FAIL  $map differs from the unit's ports"; }
  done
  step=0
  while [ $step -lt $last ]; do
    cmp -s "$WORK_DIR/$pair/cut_${step}_$step.map" "$WORK_DIR/$pair/cut_$(( step + 1 ))_$step.map" ||
      { mismatch=1; echo "FAIL  $pair cut steps of pair $step have different ports"; }
    step=$(( step + 1 ))
  done
  if [ $mismatch -ne 0 ]; then
    status=1
    continue
  fi

  # Obligations
  : > "$WORK_DIR/$pair/checks"
  echo "$pair 0 unit joined_0_0" >> "$WORK_DIR/$pair/checks"
  step=0
  while [ $step -lt $last ]; do
    echo "$pair $(( 2 * step + 1 )) cut_${step}_$step cut_$(( step + 1 ))_$step" >> "$WORK_DIR/$pair/checks"
    if [ $step -gt 0 ]; then
      echo "$pair $(( 2 * step )) joined_${step}_$(( step - 1 )) joined_${step}_$step" >> "$WORK_DIR/$pair/checks"
    fi
    step=$(( step + 1 ))
  done
  echo "$pair $(( 2 * last )) joined_${last}_$(( last - 1 )) reference" >> "$WORK_DIR/$pair/checks"
  xargs -P "$JOBS" -L 1 sh "$SELF" --check < "$WORK_DIR/$pair/checks"

  # Results
  total=0
  proved=0
  seconds=0
  longest=0
  for result in "$WORK_DIR/$pair"/check_*.txt; do
    [ -f "$result" ] || continue
    total=$(( total + 1 ))
    read -r state left right time < "$result"
    seconds=$(echo "$seconds + $time" | bc)
    longest=$(echo "if ($time > $longest) $time else $longest" | bc)
    if [ "$state" = EQUIVALENT ]; then
      proved=$(( proved + 1 ))
      continue
    fi
    status=1
    step=$(echo "$left" | cut -d_ -f2)
    case $left:$right in
      unit:*)        label="unit = step 0" ;;
      *:reference)   label="step $step = reference" ;;
      cut_*)         label="step $step = step $(echo "$right" | cut -d_ -f2), shared words free" ;;
      *)             label="step $step on the words of pair $(echo "$left" | cut -d_ -f3) = on those of pair $(echo "$right" | cut -d_ -f3)" ;;
    esac
    echo "FAIL  $pair $label: $state"
    grep -E 'Networks are|[Oo]utput|[Ii]nput|pattern' "${result%.txt}.log" | head -n 6 | sed 's/^/      /'
    index=$(grep -o 'Output [0-9]*' "${result%.txt}.log" | head -n 1 | cut -d' ' -f2)
    if [ -n "$index" ]; then
      awk -v index_="$index" '$1 == "output" && $2 == index_ { print "      output " $2 " is " $4 "[" $3 "]" }' \
        "$WORK_DIR/$pair/$left.map"
    fi
  done
  for built in "$WORK_DIR/$pair"/*.built; do
    seconds=$(echo "$seconds + $(cat "$built")" | bc)
  done
  registers=$(grep -c 'SAT proof finished - no model found: SUCCESS' "$WORK_DIR/$pair/unit.log")
  expected=$(( 2 * last + 1 ))
  if [ "$total" -ne $expected ] || [ "$registers" -ne 2 ]; then
    status=1
    echo "FAIL  $pair has $total of $expected obligation results and $registers of 2 register checks"
  fi
  printf '%-6s register checks %d of 2, %3d of %3d obligations equivalent (longest %.1f s), tool time %.0f s, wall time %.0f s\n' \
    "$pair" "$registers" "$proved" "$expected" "$longest" "$seconds" "$(echo "$(now) - $pair_started" | bc)"
done
printf 'wall time %.0f s on %d jobs\n' "$(echo "$(now) - $started" | bc)" "$JOBS"

if [ $status -ne 0 ]; then
  echo "MULTIPLIER PROOF FAIL"
  exit 1
fi
echo "MULTIPLIER PROOF PASS"
