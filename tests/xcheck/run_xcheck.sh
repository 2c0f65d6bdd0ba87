#!/bin/bash
# ----------------------------------------------------------------------
# run_xcheck.sh  Four-state reset check on one design view
# ----------------------------------------------------------------------

set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 NAME WORK_DIRECTORY SOURCE..." >&2
  exit 2
fi
name=$1
work=$2
shift 2
bench=$(dirname "$0")/navelwort_trc_xcheck.sv

fail() {
  printf 'xcheck %-8s FAIL  %s\n' "$name" "$1"
  exit 1
}

# Tools and sources
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for source in "$bench" "$@"; do
  [ -f "$source" ] || fail "$source not found"
done
mkdir -p "$work" || fail "cannot create $work"

# Build
start=$(date +%s)
iverilog -g2012 -s navelwort_trc_xcheck -o "$work/$name.vvp" "$bench" "$@" > "$work/$name.build.log" 2>&1 \
  || fail "build, see $work/$name.build.log"
built=$(date +%s)

# Run. A time-out or a crash leaves no PASS line.
timeout 300 vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
status=$?
finish=$(date +%s)
timing="build $((built - start)) s, run $((finish - built)) s"

grep '^XCHECK' "$work/$name.log"
if [ $status -ne 0 ]; then
  fail "vvp ended with status $status ($timing), see $work/$name.log"
fi
if grep -q 'XCHECK FAIL' "$work/$name.log" || ! grep -qx 'XCHECK PASS' "$work/$name.log"; then
  fail "$timing, see $work/$name.log"
fi
printf 'xcheck %-8s PASS  %s\n' "$name" "$timing"
