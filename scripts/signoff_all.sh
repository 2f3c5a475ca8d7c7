#!/usr/bin/env bash
# the sign-off command on each level of the release, then the project's own checks; every step
# runs, and any failure fails
set -u
cd "$(dirname "$0")/.."

status=0
jobs=${SIGNOFF_JOBS:-6}

# the tile's run keeps its default folder, because the top's configuration reads its report
signoff run signoff/dbf_tile.toml -j "$jobs" || status=1
signoff run "${SIGNOFF_TOP_CONFIG:-signoff/dbf_top.toml}" -j "$jobs" || status=1
make ${SIGNOFF_PROJECT_CHECKS:-tile-scan-shift top-scan-shift targets-check scan-exception-check sim-verilator} \
  || status=1

exit $status
