#!/usr/bin/env bash
set -uo pipefail

log_dir=${CI_LOG_DIR:-build/ci}
mkdir -p "$log_dir"
passed=0
failed=0

for step in "$@"; do
  name=${step%%=*}
  command=${step#*=}
  start=$(date +%s)
  if bash -c "$command" > "$log_dir/$name.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "$result $name ($(( $(date +%s) - start )) s)"
  if [ "$result" = FAIL ]; then
    tail -n 30 "$log_dir/$name.log"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
