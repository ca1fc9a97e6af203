#!/bin/sh
# Usage: listed.sh KEY
# Called after a project check has failed. Passes only when signoff/pending lists KEY as an open
# item, and prints its reason, so that a known miss is reported and an unknown one stops the run.
key=$1
row=$(grep -E "^$key[[:space:]]" signoff/pending 2>/dev/null)
if [ -n "$key" ] && [ -n "$row" ]; then
  echo "$key OPEN listed in signoff/pending: $(echo "$row" | sed -E "s/^$key[[:space:]]+//")"
  exit 0
fi
echo "$key FAIL not listed in signoff/pending"
exit 1
