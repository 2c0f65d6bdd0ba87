#!/bin/bash
# ----------------------------------------------------------------------
# run_scan.sh  Scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------

set -u

if [ $# -lt 4 ]; then
  echo "usage: $0 NAME WORK_DIRECTORY CHAIN_LIST SOURCE..." >&2
  exit 2
fi
name=$1
work=$2
chains=$3
shift 3
bench=$(dirname "$0")/navelwort_trc_scan.sv

fail() {
  printf 'scan-sim %-8s FAIL  %s\n' "$name" "$1"
  exit 1
}

# Tools and sources
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for source in "$bench" "$chains" "$@"; do
  [ -f "$source" ] || fail "$source not found"
done
mkdir -p "$work" || fail "cannot create $work"

# Build
start=$(date +%s)
iverilog -g2012 -s navelwort_trc_scan -o "$work/$name.vvp" "$bench" "$@" > "$work/$name.build.log" 2>&1 \
  || fail "build, see $work/$name.build.log"
built=$(date +%s)

# Run. A time-out or a crash leaves no PASS line.
timeout 900 vvp -n "$work/$name.vvp" +chains="$chains" > "$work/$name.log" 2>&1
status=$?
finish=$(date +%s)
timing="build $((built - start)) s, run $((finish - built)) s"

grep '^SCAN' "$work/$name.log"
if [ $status -ne 0 ]; then
  fail "vvp ended with status $status ($timing), see $work/$name.log"
fi
if grep -q 'SCAN FAIL' "$work/$name.log" || ! grep -qx 'SCAN PASS' "$work/$name.log"; then
  fail "$timing, see $work/$name.log"
fi
printf 'scan-sim %-8s PASS  %s\n' "$name" "$timing"
