#!/bin/bash
# ============================================================================
# run.sh: run one stage's tool into its log
# ============================================================================

# Arguments: the log, then the command. The log ends with the run time, and
# a failing run shows its last lines here.
set -uo pipefail

log=$1
shift

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
end=$(date +%s)
echo "run time $((end - start)) s, exit status $status" >> "$log"

if [ $status -ne 0 ]; then
  tail -n 40 "$log"
  echo "FAILED: $* (log $log)"
  exit $status
fi
grep -E '^\[(WARNING|ERROR)' "$log" | cut -c1-100 | sort | uniq -c | sort -rn | head -n 12 || true
tail -n 1 "$log"
