#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs changed since its last success.
# usage: stage.sh STAMP 'SETTINGS' INPUT... -- COMMAND...
set -euo pipefail
stamp=$1
settings=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage.sh: no command after --" >&2
  exit 2
fi
shift

# Fingerprint of settings and input contents
fingerprint=$( {
  printf '%s\n' "$settings"
  for input in "${inputs[@]}"; do
    if [ -d "$input" ]; then
      (cd "$input" && find . -type f -print0 | sort -z | xargs -0 sha256sum)
    elif [ -f "$input" ]; then
      printf '%s ' "$(basename "$input")"
      sha256sum < "$input"
    else
      echo "stage.sh: missing input $input" >&2
      exit 2
    fi
  done
} | sha256sum | cut -d' ' -f1 )

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$fingerprint" ]; then
  echo "stage.sh: $(basename "$stamp") is up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$fingerprint" > "$stamp"
