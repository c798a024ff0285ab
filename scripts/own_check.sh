#!/bin/sh
# Runs one of the project's own checks. A failure passes only while its key stands in
# signoff/pending, and is then printed as open.
key="$1"
shift
"$@"
status=$?
if [ "$status" -eq 0 ]; then
  echo "CHECK PASS $key"
  exit 0
fi
if grep -q "^$key[[:space:]]" "$(dirname "$0")/../signoff/pending" 2>/dev/null; then
  echo "CHECK OPEN $key (exit $status, listed in signoff/pending)"
  exit 0
fi
echo "CHECK FAIL $key (exit $status)"
exit "$status"
