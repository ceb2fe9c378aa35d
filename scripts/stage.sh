#!/usr/bin/env bash
# Runs one flow stage unless the content of its inputs is what it was at the stage's last run.
# usage: scripts/stage.sh STAMP "INPUTS" COMMAND...
# INPUTS is a list of files and patterns; a stamp of an earlier stage counts as an input, so a
# stage is redone whenever one before it was. File dates play no part.
set -euo pipefail
stamp=$1
inputs=$2
shift 2

# DRY RUN
# Make runs a recipe line that names $(MAKE) even under -n, -t or -q, so this script is called
# then too, with the mode in the first word of MAKEFLAGS. It only says what it would do: the
# command is not run and neither the stamp nor anything else is written.
flags=${MAKEFLAGS-}
case $flags in
  ''|' '*|-*) letters= ;;
  *) letters=${flags%% *} ;;
esac
case $letters in *=*) letters= ;; esac
dry=no
case $letters in *[ntq]*) dry=yes ;; esac

# HASH OF THE INPUTS
# Each file contributes its name and content; a pattern that matches nothing is an error, since a
# missing input must not look like an unchanged one.
files=()
for pattern in $inputs; do
  matched=$(compgen -G "$pattern" || true)
  if [ -z "$matched" ]; then
    if [ $dry = yes ]; then
      echo "stage $stamp: input $pattern not made yet, would run: $*"
      case $letters in *q*) exit 1 ;; esac
      exit 0
    fi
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
  if [ $dry = yes ]; then
    echo "stage $stamp: inputs unchanged, kept unless a stage before it runs"
  else
    echo "stage $(basename "$stamp"): inputs unchanged, kept"
  fi
  exit 0
fi
if [ $dry = yes ]; then
  echo "stage $stamp: inputs changed, would run: $*"
  case $letters in *q*) exit 1 ;; esac
  exit 0
fi
rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp.new"
mv "$stamp.new" "$stamp"
