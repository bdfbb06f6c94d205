#!/usr/bin/env bash
# Runs a flow step again only when the content of its inputs has changed
# Usage: run_stage.sh STAMP PREVIOUS_STAMP|- INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
previous=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# A missing input or previous stamp stops the step
hash=$( { if [ "$previous" != - ]; then cat "$previous"; fi; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1 )
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$(basename "$stamp"): inputs unchanged"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$hash" > "$stamp"
