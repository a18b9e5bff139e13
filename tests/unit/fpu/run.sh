#!/bin/sh
# FP unit testbench: committed cases plus random ones generated into build/fpu
#   tests/unit/fpu/run.sh [--full] [extra vector files]
# --full adds the long directed set and the reciprocal of every significand.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/fpu
mkdir -p "$build"
cd "$root"

full=0
if [ "$1" = "--full" ]; then
  full=1
  shift
fi

seed=${SEED:-1}
python3 tests/unit/fpu/gen_vectors.py --random "$build/random.txt" --seed "$seed"
set -- +vectors0=tests/cases/fpu/fpu_directed.txt +vectors1="$build/random.txt" \
  $(i=2; for file in "$@"; do echo "+vectors$i=$file"; i=$((i + 1)); done)
if [ $full = 1 ]; then
  python3 tests/unit/fpu/gen_vectors.py --directed "$build/directed.txt" --recip-sweep "$build/recip_sweep.txt" --seed "$seed"
  set -- "$@" +vectors14="$build/directed.txt" +vectors15="$build/recip_sweep.txt"
fi

for top in pwl_fma pwl_recip; do
  verilator --lint-only -Wall --top-module $top $(grep ^rtl/ tests/unit/fpu/files.f)
done
verilator --binary --timing -j 4 -Wno-fatal --top-module pwl_fpu_tb -Mdir "$build/obj" \
  -f tests/unit/fpu/files.f > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }
"$build/obj/Vpwl_fpu_tb" +seed="$seed" "$@"
