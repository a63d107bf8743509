#!/usr/bin/env bash
# Run named steps and count them
# Usage: run_steps.sh GROUP "name: command" ...
group=$1
shift
passed=0
failed=0
failures=()
for step in "$@"; do
  name=${step%%: *}
  command=${step#*: }
  echo "== $group: $name"
  start=$(date +%s)
  if bash -c "$command"; then
    status=passed
    passed=$((passed + 1))
  else
    status=failed
    failed=$((failed + 1))
    failures+=("$name")
  fi
  echo "== $group: $name $status in $(( $(date +%s) - start )) s"
done
for name in "${failures[@]}"; do
  echo "== $group: FAILED $name"
done
echo "$group: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
