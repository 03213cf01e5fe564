#!/bin/sh
# One logged session of a check

name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
echo "$name: running, log in $log"

# Show the check's own lines as they come, and keep the whole log
{ "$@" < /dev/null; echo $? > "$log.status"; } 2>&1 | tee "$log" \
  | grep --line-buffered -v -E "${CHECKS_QUIET:-^$}"
status=$(cat "$log.status" 2>/dev/null || echo 1)
rm -f "$log.status"
if [ "$status" -ne 0 ]; then
  echo "$name: FAIL, exit code $status"
fi
exit "$status"
