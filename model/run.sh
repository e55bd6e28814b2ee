#!/bin/bash
# Check every Murphi model in model/ with rumur and print its state count
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

failed=0
for model in "$root"/model/*.m; do
  name=$(basename "$model" .m)
  log=$out/$name.log
  : > "$log"

  # The verifier exits non-zero on an error, a deadlock or a liveness
  # failure, and timeout stops a model that outgrows its limit.
  if rumur --quiet --threads "$threads" --output "$out/$name.c" "$model" >> "$log" 2>&1 \
    && gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1 \
    && timeout "$limit" "$out/$name" >> "$log" 2>&1 \
    && grep -q 'No error found' "$log"; then
    result=pass
  else
    result=FAIL
    failed=1
    tail -n 40 "$log"
  fi

  states=$(grep -h ' states, ' "$log" | sed 's/^[[:space:]]*//')
  printf '%-24s %-4s %s\n' "$name" "$result" "${states:-no state count (see $log)}"
done

exit $failed
