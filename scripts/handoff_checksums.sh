#!/bin/bash
# Hand-off sizes and checksums

set -euo pipefail
output=$1
shift

# List each view with its size in bytes and its SHA-256
printf '%-34s %12s  %s\n' View Bytes SHA-256 > "$output.new"
for file in "$@"; do
    if [ ! -s "$file" ]; then
        echo "handoff-checksums: $file is missing or empty" >&2
        rm -f "$output.new"
        exit 1
    fi
    echo "handoff-checksums: $file"
    printf '%-34s %12d  %s\n' "$(basename "$file")" "$(stat -c %s "$file")" \
        "$(sha256sum "$file" | cut -d ' ' -f 1)" >> "$output.new"
done
mv "$output.new" "$output"
echo "handoff-checksums: wrote $output"
