#!/usr/bin/env bash
# Minimum block length run at TRACKER_LANES 4 and 9
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${SIM_BUILD:-build/sim}

echo "lanes: building and running the minimum-block-length test at LANES 4 and 9 in $build"
if make --no-print-directory bench-lanes SIM_BUILD="$build"; then
  echo "lanes: all lane counts passed"
else
  echo "lanes: FAILED, logs in $build/lanes4 and $build/lanes9"
  exit 1
fi
