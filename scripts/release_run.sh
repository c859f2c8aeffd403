#!/usr/bin/env bash
# A release run: `make signoff` in this checkout, with its output in a log and
# its exit status written by this script, not read back from the log.
#
# Usage: scripts/release_run.sh NAME
# Writes build/NAME.log and build/NAME.status. The status file holds the
# commit, the start and end times (UTC) and make's exit status.
set -u
name=${1:?usage: scripts/release_run.sh NAME}
cd "$(dirname "$0")/.."
mkdir -p build
log=build/$name.log
status_file=build/$name.status
commit=$(git rev-parse HEAD)
dirty=$(git status --porcelain --untracked-files=no | wc -l)
start=$(date -u +%Y-%m-%dT%H:%M:%SZ)
{
    echo "run $name"
    echo "commit $commit"
    echo "tracked files changed from the commit: $dirty"
    echo "start $start"
} > "$status_file"
make signoff > "$log" 2>&1
status=$?
{
    echo "end $(date -u +%Y-%m-%dT%H:%M:%SZ)"
    echo "exit $status"
} >> "$status_file"
cat "$status_file"
exit "$status"
