#!/bin/bash
set -euo pipefail

# Hash first, then what it was taken over
settings=$1
shift
record=$(printf '%s\n' "$settings"; if [ $# -gt 0 ]; then sha256sum -- "$@"; fi)
printf '%s\n' "$record" | sha256sum | cut -d ' ' -f 1
printf '%s\n' "$record"
