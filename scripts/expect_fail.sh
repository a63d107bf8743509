#!/usr/bin/env bash
# Run a check on a bad input and require it to fail on the named item
# Usage: expect_fail.sh "LINE PATTERN" command ...
pattern=$1
shift
log=$(mktemp)
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ]; then
  echo "expect_fail: the check passed on a bad input"
  result=1
elif ! grep -Eq "$pattern" "$log"; then
  echo "expect_fail: exit $status without a line matching '$pattern'"
  result=1
else
  echo "expect_fail: the check failed as it should ($(grep -E -m1 "$pattern" "$log"))"
  result=0
fi
rm -f "$log"
exit $result
