#!/usr/bin/env bash
# Builds and runs the merger's order bench (seed 7 by default) through the merger unit benches' run script.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
BENCH=fse_merger_order_tb BUILD_DIR=${BUILD_DIR:-$root/build/merger_order} exec "$root/tb/unit/run_merge_tree.sh" "${1:-7}"
