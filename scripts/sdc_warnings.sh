#!/bin/sh
# Usage: sdc_warnings.sh LOG
# Fails when a log shows a constraint that named nothing: an object that was
# not found, or a command left with an empty list.
log=$1
if [ ! -f "$log" ]; then
  echo "sdc_warnings: no log $log" >&2
  exit 1
fi
if grep -E 'STA-[0-9]+.*(not found|does nothing|matched nothing|no objects matched)' "$log"; then
  echo "constraints name objects that do not exist, see $log" >&2
  exit 1
fi
echo "constraints: every object found"
