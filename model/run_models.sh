#!/usr/bin/env bash
set -u

MODEL_DIR=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
ROOT=$(dirname "$MODEL_DIR")
BUILD=${MODEL_BUILD:-$ROOT/build/models}     # generated C, verifiers and logs
TIME_LIMIT=${MODEL_TIME_LIMIT:-300}
THREADS=4

MODELS="message pipeline message_spec"

# TOOLS
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_models: $tool not found (rumur comes from the Debian package rumur)" >&2
    echo "0 passed, $(echo $MODELS | wc -w) failed"
    exit 1
  fi
done

mkdir -p "$BUILD" || exit 1

passed=0
failed=0

for model in $MODELS; do
  source_file=$MODEL_DIR/$model.m
  verifier=$BUILD/$model
  log=$BUILD/$model.log
  result=FAIL

  # GENERATE AND COMPILE
  if ! rumur --threads "$THREADS" --pack-state off --colour off \
      --output "$verifier.c" "$source_file" > "$BUILD/$model.rumur.log" 2>&1; then
    echo "$model: rumur failed, see $BUILD/$model.rumur.log"
  elif ! cc -O2 -mcx16 -o "$verifier" "$verifier.c" -lpthread > "$BUILD/$model.cc.log" 2>&1; then
    echo "$model: compile failed, see $BUILD/$model.cc.log"

  # CHECK
  else
    start=$(date +%s)
    timeout "$TIME_LIMIT" "$verifier" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | grep -Eo '[0-9]+')
    if [ "$status" -eq 124 ]; then
      echo "$model: timed out after $TIME_LIMIT s, see $log"
    elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
      echo "$model: failed (exit $status), see $log"
      grep -A2 "error trace for the error" "$log" | sed -n 3p | sed 's/^[[:space:]]*/  /'
      grep "not hit" "$log" | sed 's/^[[:space:]]*/  /'
    else
      echo "$model: pass, ${states:-?} states in $seconds s"
      result=PASS
    fi
  fi

  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
