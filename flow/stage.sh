#!/usr/bin/env bash
# Content-stamped flow stage
#
# Usage: flow/stage.sh STAMP_DIR STAGE PREVIOUS OUTPUT INPUT... -- COMMAND...
# The stage runs when the sha256 of its inputs and of the previous stage's stamp differs
# from its own stamp, or when its output is missing. The stamp is written only on success.
set -euo pipefail

stamp_dir=$1
stage=$2
previous=$3
output=$4
shift 4

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage $stage: no command after --" >&2
  exit 2
fi
shift

# Wait for any other make that runs a stage in this build
mkdir -p "$stamp_dir"
exec 9> "$stamp_dir/lock"
flock 9

# Hash the inputs and the stamp of the stage before
stamp="$stamp_dir/$stage.sha256"
{
  if [ "$previous" != "-" ]; then
    if [ ! -f "$stamp_dir/$previous.sha256" ]; then
      echo "stage $stage: stage $previous has not run" >&2
      exit 2
    fi
    cat "$stamp_dir/$previous.sha256"
  fi
  sha256sum "${inputs[@]}"
} > "$stamp.new"
digest=$(sha256sum < "$stamp.new" | cut -d' ' -f1)
rm -f "$stamp.new"

# Skip the stage when nothing changed
if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage $stage: up to date"
  exit 0
fi

# Run it and stamp it
rm -f "$stamp"
echo "stage $stage: running"
"$@"
if [ ! -f "$output" ]; then
  echo "stage $stage: $output was not written" >&2
  exit 1
fi
echo "$digest" > "$stamp"
echo "stage $stage: done"
