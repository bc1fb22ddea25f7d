#!/usr/bin/env bash
# Flow gates in every mode

set -u
log_dir=${CI_LOG_DIR:-$(dirname "$CI_ODB")/ci}
mkdir -p "$log_dir"
script=$(dirname "$0")/ci_checks.tcl
status=0

for mode in $CI_MODES; do
  log=$log_dir/${CI_LEVEL}_${mode}.log
  echo "CI: $CI_LEVEL in mode $mode, log $log"
  if ! SIGNOFF_MODE=$mode ${OPENROAD:-openroad} -no_init -no_splash -exit "$script" >"$log" 2>&1; then
    status=1
  fi
  grep -E '^CI (PASS|FAIL|NOTE)|^CI:' "$log"

  # A constraint that matches nothing is an error, though the timer only warns
  unmatched=$(grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects|matched no)' "$log")
  if [ -n "$unmatched" ]; then
    echo "CI FAIL unmatched: constraints that match nothing in mode $mode:"
    echo "$unmatched" | head -20
    status=1
  else
    echo "CI PASS unmatched: every constraint matched in mode $mode"
  fi

  # The script must have run to its summary
  if ! grep -q '^CI: [0-9]* failures' "$log"; then
    echo "CI FAIL run: the checks did not finish in mode $mode:"
    tail -5 "$log"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "CI: $CI_LEVEL FAILED"
else
  echo "CI: $CI_LEVEL passed"
fi
exit $status
