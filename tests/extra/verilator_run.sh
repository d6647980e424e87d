#!/usr/bin/env bash
# Two-state run of a file list in Verilator

set -u

if [ $# -lt 2 ]; then
  echo "usage: tests/extra/verilator_run.sh FILES.f TOP [PLUSARGS]" >&2
  exit 2
fi
files=$1
top=$2
shift 2
build=$(dirname $files)/verilator_$(basename $files .f)

# Build once for each file list, the way sign-off builds its testbenches, while other runs wait
(
  flock 9
  if [ ! -x $build/bench ]; then
    echo "verilator_run: building $top from $files"
    verilator --binary --timing -Wno-fatal --top-module $top -Mdir $build -o bench --x-initial unique \
      --x-assign unique --output-groups 4 --output-split-cfuncs 1000 --build-jobs 2 \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -f $files > $build.log 2>&1 \
      || { grep -m 10 "%Error" $build.log; echo "verilator_run: build failed, see $build.log"; exit 1; }
  fi
) 9> $build.lock || exit 1

# Start every register and memory from zeros
exec $build/bench +verilator+rand+reset+0 "$@"
