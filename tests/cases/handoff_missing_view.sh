#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
folder=$1
work=$2
removed=osb_slice/osb_slice_FF.lib
rm -rf "$work"
mkdir -p "$work"

# COMPLETE FOLDER
if ! scripts/check_handoff.sh "$folder" > "$work/complete.log" 2>&1; then
  echo "handoff selftest: FAIL, the complete folder does not pass (log $work/complete.log)"
  exit 1
fi
echo "complete folder: $(tail -1 "$work/complete.log")"

# ONE VIEW REMOVED
# Hard links keep the copy cheap, and removing a link leaves the original in place.
cp -al "$folder" "$work/copy"
rm "$work/copy/$removed"
if scripts/check_handoff.sh "$work/copy" > "$work/removed.log" 2>&1; then
  echo "handoff selftest: FAIL, the check passed without $removed (log $work/removed.log)"
  exit 1
fi
echo "without $removed: $(tail -1 "$work/removed.log")"
grep "^FAIL" "$work/removed.log" | sed 's/^/  /'
if ! grep -q "^FAIL view $removed: missing" "$work/removed.log"; then
  echo "handoff selftest: FAIL, the check failed without naming $removed"
  exit 1
fi
echo "handoff selftest: the check fails on the folder without $removed and names it"
