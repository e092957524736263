#!/usr/bin/env bash
# SPEF with one net's parasitics removed

# Usage: tests/cases/bad_spef_net.sh GOOD_SPEF BAD_SPEF
# Copies the SPEF without the first net that has a driver and a load, so that scripts/flat_timing.tcl
# must fail on parasitic annotation.
set -euo pipefail
[ -s "$1" ] || { echo "bad spef: $1 is missing"; exit 1; }
awk '
  /^\*D_NET / { section = $0 "\n"; name = $2; pins = 0; inside = 1; next }
  inside {
    section = section $0 "\n"
    if ($1 == "*I" || $1 == "*P") pins++
    if ($1 == "*END") {
      inside = 0
      if (!removed && pins >= 2) {
        removed = name
        next
      }
      printf "%s", section
    }
    next
  }
  { print }
  END {
    if (!removed) exit 1
    print "bad spef: removed net " removed > "/dev/stderr"
  }
' "$1" > "$2"
