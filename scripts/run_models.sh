#!/usr/bin/env bash
# ===========================================================================
# run_models.sh    Build and check the Murphi protocol models
# ===========================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
mkdir -p "$out"

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$root/model/chain_lifetime.m" "$root/model/head_cache_pipeline.m" "$root/model/chain_lifetime_f0.m")
fi

if ! command -v rumur > /dev/null; then
  echo "run_models: rumur not found (Debian package rumur)" >&2
  echo "0 passed, ${#models[@]} failed"
  exit 1
fi

passed=0
failed=0

for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log="$out/$name.log"
  verdict=FAIL

  # generate and compile
  if rumur --colour off --threads 4 --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1 \
     && ${CC:-cc} -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then

    # check, five minutes at most
    start=$(date +%s)
    timeout 300 "$out/$name" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))

    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
    if [ $status -eq 124 ]; then
      reason="time-out after 300 s"
    elif [ $status -ne 0 ]; then
      reason=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^\s*//')
      [ -n "$reason" ] || reason=$(grep -m1 -E 'violated|not hit' "$log" | sed 's/^\s*//')
      reason="exit $status: ${reason:-see $log}"
    elif grep -q 'not hit' "$log" || ! grep -q 'No error found' "$log"; then
      reason="incomplete result, see $log"
    else
      verdict=PASS
      reason="$states in $seconds s"
    fi
  else
    reason="build failed, see $out/$name.rumur.log and $out/$name.cc.log"
  fi

  printf '%-22s %s  %s\n' "$name" "$verdict" "$reason"
  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
