#!/bin/sh
# Usage: run_check_simulation.sh TOP FILE_LIST LOG THREADS [+PLUSARG ...]
# The simulator exits 1 on $error. A run that ends without its result line failed too.
top=$1
list=$2
log=$3
threads=$4
shift 4

poppy sim -nospecify --threads "$threads" --seed 1 -f "$list" --top "$top" "$@" > "$log" 2>&1
status=$?
result=$(grep -hE "^[a-z_]+: (PASS|FAIL) " "$log" | tail -1)
if [ -z "$result" ]; then
  grep -hi "error" "$log" | head -5
  echo "$top: no result, see $log"
  exit 1
fi
grep -h "unknown output\|^chain .* after edge" "$log" | head -5
echo "$result"
[ $status -eq 0 ] && echo "$result" | grep -q ": PASS "
