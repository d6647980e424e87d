#!/usr/bin/env bash
# Show that the tall-frame testbench fails on bad inputs

set -u
cd "$(dirname "$0")/../.."

period=${PERIOD_NS:-7.692}
cases=${TALL_CASES:-build/tall/cases}
work=${TALL_SELFTEST:-build/tall/selftest}
rm -rf $work
mkdir -p $work
failed=0

# Fail the self-test unless a log holds a line that matches
expect() {
  local log=$1
  local pattern=$2
  if grep -q -E "$pattern" $log; then
    echo "selftest:   found '$pattern'"
  else
    echo "selftest: FAIL, no line matches '$pattern' in $log"
    failed=1
  fi
}

# Run tall12 on one bad input, which the bench must fail
run_bad() {
  local name=$1
  shift
  echo "selftest: $name, log in $work/$name/tall12.log"
  if env TALL_LOGS=$work/$name "$@" tests/tall/run_tall.sh tall12 > $work/$name.log 2>&1; then
    echo "selftest: FAIL, the bench passed $name"
    failed=1
  fi
  expect $work/$name.log "tall12 +FAIL .* exit 1, BENCH FAIL$"
  if [ "$(tail -n 1 $work/$name/tall12.log)" != "BENCH FAIL" ]; then
    echo "selftest: FAIL, the run of $name does not end with BENCH FAIL"
    failed=1
  fi
}

# Change one expected pixel of the last quad of frame 0, line 10, column 700, by one code
mkdir -p $work/cases
cp -r $cases/frames $cases/params $cases/expected $work/cases/
expected=$work/cases/expected/t12a.tall_a.hex
python3 - $expected <<'EOF'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
comments = sum(1 for line in lines if line.startswith("//"))
index = comments + 10 * 1280 + 700
lines[index] = f"{int(lines[index], 16) ^ 1:03x}"
open(path, "w").write("\n".join(lines) + "\n")
EOF
if cmp -s $cases/expected/t12a.tall_a.hex $expected; then
  echo "selftest: FAIL, the expected pixel is unchanged"
  exit 1
fi
run_bad pixel PERIOD_NS=$period TALL_CASES=$work/cases
expect $work/pixel/tall12.log "ERROR .*frame 0 pixel \(10, 700\): expected [0-9a-f]{3}, got [0-9a-f]{3}$"
expect $work/pixel/tall12.log "^MISMATCH frame 0 output line 10: 1 pixels differ, columns 700 to 700"
expect $work/pixel/tall12.log "^FIGURE pixels_differ 1$"
expect $work/pixel/tall12.log "^FIGURE timing_errors 0$"

# Expect every pixel one clock later than the output rule
run_bad latency PERIOD_NS=$period TALL_CASES=$cases TALL_PLUSARGS=+delay=33
expect $work/latency/tall12.log "ERROR .*frame 0 pixel \(0, 0\) left at cycle ([0-9]+), due at [0-9]+ \(S\(12\) \+ 33 \+ 0 s\)"
expect $work/latency/tall12.log "^FIGURE timing_errors 46080$"
expect $work/latency/tall12.log "^FIGURE pixels_differ 0$"

# Set the watchdog to a cycle in the middle of the second frame
run_bad watchdog PERIOD_NS=$period TALL_CASES=$cases TALL_PLUSARGS=+watchdog=40000
expect $work/watchdog/tall12.log "ERROR .*watchdog: the run passed cycle 40000$"
expect $work/watchdog/tall12.log "^FIGURE clocks 40001$"

# Build a copy of the RTL whose line buffer never releases a word it read, so that the design's assertion fires at
# the first word that is written a second time
mkdir -p $work/rtl
cp rtl/*.sv $work/rtl/
sed -i "s/word_held\[read_index\] <= 1'b0;/word_held[read_index] <= 1'b1;/" $work/rtl/sliven_line_buffer.sv
if cmp -s rtl/sliven_line_buffer.sv $work/rtl/sliven_line_buffer.sv; then
  echo "selftest: FAIL, the line buffer copy is unchanged"
  exit 1
fi
run_bad assertion PERIOD_NS=$period TALL_CASES=$cases TALL_RTL=$work/rtl TALL_BUILD=$work/build
expect $work/assertion/tall12.log "%Error: .*sliven_line_buffer.sv:[0-9]+: Assertion failed in .*write_after_release"
expect $work/assertion/tall12.log "^FIGURE assertion_errors [1-9][0-9]*$"
expect $work/assertion/tall12.log "^FIGURE pixels_differ 0$"

if [ $failed -ne 0 ]; then
  echo "selftest: FAIL"
  exit 1
fi
echo "selftest: the bench failed one wrong expected pixel, an output delay off by one clock, an early watchdog and a"
echo "selftest: failed assertion"
