#!/bin/bash
set -euo pipefail

stamp=$1
shift
for input in "$@"; do
  case $input in
    =*|\?*) ;;
    *) [ -f "$input" ] || { echo "stamp: missing input $input" >&2; exit 1; } ;;
  esac
done

# The stamp is rewritten only when the inputs' names or contents change.
# An input that starts with '=' is a setting and counts as its text; one that starts with '?' may be missing.
digest=$(
  for input in "$@"; do
    case $input in
      =*) echo "$input" ;;
      \?*) [ -f "${input#?}" ] && echo "$input $(sha256sum < "${input#?}" | cut -d' ' -f1)" || echo "$input absent" ;;
      *) echo "$input $(sha256sum < "$input" | cut -d' ' -f1)" ;;
    esac
  done | sha256sum | cut -d' ' -f1
)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$digest" > "$stamp"
fi
