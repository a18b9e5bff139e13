#!/bin/sh
# Lane testbench on every vector file in tests/cases/lane except the deliberately bad one
#
# usage: tests/unit/lane/run_lane.sh [build folder]   (default build/lane/bench)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/lane/bench}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_lane -F "$root/tests/unit/lane/lane.f" --Mdir "$build/obj" > "$build/build.log" 2>&1 \
  || { echo "lane bench: build failed, see $build/build.log"; exit 1; }

status=0
for name in mixed limits errors long; do
  if "$build/obj/Vtb_lane" +vectors="$root/tests/cases/lane/$name.hex" > "$build/$name.log" 2>&1 \
     && grep -q '^PASS' "$build/$name.log"; then
    echo "lane bench $name: $(grep '^PASS' "$build/$name.log")"
  else
    echo "lane bench $name: FAIL, see $build/$name.log"
    status=1
  fi
  grep '^FIGURE' "$build/$name.log" || true
done
exit $status
