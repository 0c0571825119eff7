#!/usr/bin/env bash
# One step of the release run: tools/timed_step.sh FOLDER NAME COMMAND...
# Runs COMMAND with its output in FOLDER/NAME.log and appends a row to
# FOLDER/steps.tsv: step, exit status, wall seconds, peak resident memory
# of the largest process in GB. The exit status is the command's.
set -uo pipefail
folder=$1
name=$2
shift 2
mkdir -p "$folder"
log="$folder/$name.log"
usage="$folder/$name.time"
start=$(date -u +%FT%TZ)
/usr/bin/time -f '%e %M' -o "$usage" "$@" > "$log" 2>&1
status=$?
if ! read -r seconds kilobytes < <(tail -n 1 "$usage") || [ -z "${kilobytes:-}" ]; then
  echo "timed_step: no usage figures for $name in $usage" >&2
  seconds=NA
  kilobytes=NA
  [ "$status" -eq 0 ] && status=1
fi
peak=NA
[ "$kilobytes" != NA ] && peak=$(awk -v k="$kilobytes" 'BEGIN { printf "%.1f", k / 1048576 }')
printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$status" "$seconds" "$peak" "$start" >> "$folder/steps.tsv"
echo "step $name: exit $status, $seconds s, peak $peak GB (log $log)"
exit "$status"
