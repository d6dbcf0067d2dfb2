#!/bin/bash
# A layout stage: tools/pnr.sh laypnr SCRIPT, with THREADS from the Makefile
# laypnr only warns where a name or filter in a script or SDC matches
# nothing (STA-0349 to 0366, 3486) or an exception is left empty (STA-0471),
# so the stage fails here on any of those warnings.
set -uo pipefail

no_match='\[WARNING STA-(0349|0351|0354|0361|0363|0366|0471|3486)\]'
tool=$1
shift
output=$(mktemp)
trap 'rm -f "$output"' EXIT

"$tool" -threads "${THREADS:-8}" -no_init -no_splash -exit "$@" 2>&1 | tee "$output"
status=$?
if grep -Eq "$no_match" "$output"; then
  echo "pnr: $(grep -Ec "$no_match" "$output") names or filters match nothing in $*:" >&2
  grep -E "$no_match" "$output" | head -5 >&2
  exit 1
fi
exit $status
