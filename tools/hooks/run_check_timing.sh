#!/bin/sh
# Usage: run_check_timing.sh SCRIPT LOG THREADS [NAME=VALUE ...]
# A script that stops before its result line could not check, whatever its exit code.
script=$1
log=$2
threads=$3
shift 3
name=$(basename "$script" .tcl)

env "$@" laypnr -exit -no_splash -threads "$threads" "$script" > "$log" 2>&1
status=$?
grep -h "^FAIL " "$log"
result=$(grep -h "^$name " "$log" | tail -1)
if [ -z "$result" ]; then
  grep -h "Error" "$log" | head -5
  echo "$name: cannot check, see $log"
  exit 1
fi
echo "$result"
[ $status -eq 0 ] && ! echo "$result" | grep -q ": FAIL "
