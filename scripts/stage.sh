#!/usr/bin/env bash
# Runs one flow stage unless the content of its inputs is what it was at the stage's last run.
# usage: scripts/stage.sh STAMP "INPUTS" COMMAND...
# INPUTS is a list of files and patterns; a stamp of an earlier stage counts as an input, so a
# stage is redone whenever one before it was. File dates play no part.
set -euo pipefail
stamp=$1
inputs=$2
shift 2

# HASH OF THE INPUTS
# Each file contributes its name and content; a pattern that matches nothing is an error, since a
# missing input must not look like an unchanged one.
files=()
for pattern in $inputs; do
  matched=$(compgen -G "$pattern" || true)
  if [ -z "$matched" ]; then
    echo "stage $stamp: no file matches input $pattern"
    exit 1
  fi
  while read -r file; do files+=("$file"); done <<< "$matched"
done
hash=$(for file in $(printf '%s\n' "${files[@]}" | sort -u); do
         printf '%s ' "$file"; sha256sum < "$file"
       done | sha256sum | cut -d' ' -f1)

# RUN OR SKIP
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $(basename "$stamp"): inputs unchanged, kept"
  exit 0
fi
rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
