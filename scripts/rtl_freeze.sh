#!/usr/bin/env bash
# RTL freeze: every RTL file must match the hash that the freeze list gives it,
# and the list must name every RTL file. A change to the RTL after the freeze
# therefore also changes the list, in a commit that gives its reason.

set -u
cd "$(dirname "$0")/.."

if [ $# -eq 3 ] && [ "$1" = "--write" ]; then
  shift
  { echo "# RTL freeze list, written by make rtl-freeze-list: the SHA-256 of every RTL file."
    echo "# A change to the RTL after the freeze rewrites it, in a commit that gives the change's reason."
    (cd $1 && sha256sum *.sv | sed 's|  |  rtl/|'); } > $2
fi
if [ $# -ne 2 ]; then
  echo "usage: scripts/rtl_freeze.sh [--write] RTL_DIR LIST" >&2
  exit 2
fi
rtl=$1
list=$2
if [ ! -s $list ]; then
  echo "rtl_freeze: FAIL, no freeze list $list"
  exit 1
fi
if ! ls $rtl/*.sv > /dev/null 2>&1; then
  echo "rtl_freeze: FAIL, no RTL in $rtl"
  exit 1
fi

# the list holds 'hash  rtl/FILE' lines; compare by file name
actual=$(cd $rtl && sha256sum *.sv | sed 's|  |  rtl/|')
differences=$(diff <(grep -v '^#' $list | sort -k 2) <(echo "$actual" | sort -k 2))
if [ -n "$differences" ]; then
  echo "rtl_freeze: FAIL, the RTL in $rtl differs from $list:"
  echo "$differences" | awk '/^[<>]/ { print "rtl_freeze:   " ($1 == "<" ? "listed " : "found  ") $3 }' | sort -u
  exit 1
fi
echo "rtl_freeze: PASS, $(echo "$actual" | wc -l) RTL files as frozen in $list"
