#!/usr/bin/env bash
# Content-stamped build step
set -euo pipefail

stamp=$1
command=$2
shift 2

for input in "$@"; do
    if [[ ! -f $input ]]; then
        echo "run_if_changed: missing input $input" >&2
        exit 1
    fi
done

# Digest the command text and the inputs' content; file dates are not read
digest=$( { printf '%s\n' "$command"; for input in "$@"; do printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -c1-64)"; done; } | sha256sum | cut -c1-64)

if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
    echo "$(basename "$stamp"): inputs unchanged, step skipped"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
bash -c "$command"
echo "$digest" > "$stamp"
