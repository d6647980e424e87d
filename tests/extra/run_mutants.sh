#!/usr/bin/env bash
# Survivors applied by hand

set -u
cd "$(dirname "$0")/../.."

if [ $# -ne 4 ]; then
  echo "usage: tests/extra/run_mutants.sh PATCHES OUT_DIR RUNS SIMULATE" >&2
  exit 2
fi
patches=$1
out=$2
runs=$3
simulate=$4
if [ -z "$patches" ]; then
  echo "mutants: no patch"
  exit 1
fi
rm -rf $out
mkdir -p $out

# Apply each patch to a copy without assertions, as the mutant check reads the RTL, and run the probes on it
broken=0
for patch in $patches; do
  name=$(basename $patch .patch)
  copy=$out/$name
  mkdir -p $copy
  cp -r rtl $copy/rtl
  if ! patch -p1 -d $copy --forward --batch --no-backup-if-mismatch < $patch > $copy/patch.log 2>&1 \
    || grep -q "with fuzz" $copy/patch.log || diff -rq rtl $copy/rtl > /dev/null; then
    cat $copy/patch.log
    echo "mutants: $patch does not apply exactly or changes nothing"
    broken=$((broken + 1))
    continue
  fi
  for source in $copy/rtl/*.sv; do
    awk '/: assert property/ { skip = 1 } skip { if ($0 ~ /\);$/) skip = 0; next } { print }' $source > $source.new
    mv $source.new $source
  done
  echo "mutants: $name"
  tests/extra/run_probe.sh $copy/rtl $copy/probe "$runs" "$simulate" > $copy/probe.log 2>&1
  grep -E '^probe: [a-z]+:[a-z_]+ |^probe: (lane|parameter|overlap|reorder|row|block)' $copy/probe.log | sed 's/^/mutants:   /'
  grep -cE '^probe: [a-z]+:[a-z_]+ +BENCH FAIL' $copy/probe.log | sed "s/^/mutants: $name fails in /; s/$/ runs/"

  # Count a run that did not build or finish as a copy that was not judged
  unjudged=$(grep -cE '^probe: [a-z]+:[a-z_]+ +no verdict' $copy/probe.log)
  if [ $unjudged -ne 0 ]; then
    echo "mutants: $name gives no verdict in $unjudged runs, see $copy/probe"
    broken=$((broken + 1))
  fi
done

if [ $broken -ne 0 ]; then
  echo "MUTANTS FAIL, $broken patches do not apply or give no verdict"
  exit 1
fi
echo "MUTANTS DONE, $(echo $patches | wc -w) copies"
