#!/bin/sh
# Scan shift simulation

set -eu

usage() {
  echo "usage: tools/scan_shift.sh [--top NAME] [--clock PORT] [--out DIR] [--model FILE]... NETLIST.v..." >&2
  echo "       tools/scan_shift.sh --self-test [NETLIST.v...]" >&2
  exit 2
}

fail() {
  echo "scan: $*"
  echo "SCAN FAIL"
  exit 1
}

THREADS=${THREADS:-2}
SEED=${SEED:-1}
BUILD_DIR=${BUILD_DIR:-build/checks}
[ -d tests/scan ] || fail "run from the project's root"

# Trace the chains, simulate shift mode and compare scan_out with the patterns
run_shift() {
  out_dir=$1
  trace_options=$2
  models=$3
  shift 3
  [ $# -ge 1 ] || usage
  for file in "$@" $models; do
    [ -f "$file" ] || fail "missing file $file"
  done
  rm -rf "$out_dir"
  mkdir -p "$out_dir"

  python3 tests/scan/cell_models.py "$out_dir/cells" || fail "the cell models could not be made"
  # shellcheck disable=SC2086
  python3 tests/scan/scan_chains.py trace "$@" --cells "$out_dir/cells/cells.f" --seed "$SEED" \
    --out "$out_dir" $trace_options || fail "the chains could not be traced"

  # The testbench reads its patterns from the run folder
  : > "$out_dir/files.f"
  for file in "$@" $models; do
    realpath "$file" >> "$out_dir/files.f"
  done
  echo "scan: simulating shift mode, log in $out_dir/sim.log"
  status=0
  (cd "$out_dir" && poppy sim -nospecify --timescale 1ns/1ps --threads "$THREADS" --build-threads "$THREADS" \
    --seed "$SEED" -f cells/cells.f -f files.f scan_tb.sv --top scan_tb) > "$out_dir/sim.log" 2>&1 || status=$?
  if [ $status -ne 0 ]; then
    tail -20 "$out_dir/sim.log"
    fail "the simulator exited with $status"
  fi

  python3 tests/scan/scan_chains.py compare "$out_dir/chains.json" "$out_dir/sim.log" || fail "scan_out differs"
  echo "SCAN PASS"
}

# Plant each fault that the case generators write into a copy of a good netlist, and expect a failure
self_test() {
  if [ $# -eq 0 ]; then
    set -- tests/cases/scan_small/scan_small.v
  fi
  work="$BUILD_DIR/scan_self_test"
  rm -rf "$work"
  mkdir -p "$work"

  echo "self-test: the good netlist must pass"
  (run_shift "$work/good" "" "" "$@") > "$work/good.log" 2>&1 || {
    cat "$work/good.log"
    fail "self-test: the good netlist failed"
  }
  grep -E '^ *[0-9]+ ' "$work/good.log" | head -4

  generators=$(ls tests/cases/scan_*/make_faults.py 2>/dev/null) || true
  [ -n "$generators" ] || fail "self-test: no fault generator in tests/cases/scan_*"
  for generator in $generators; do
    python3 "$generator" "$work/faults" "$@" || fail "self-test: $generator could not write its faults"
  done
  faults=$(ls -d "$work"/faults/*/ 2>/dev/null) || true
  [ -n "$faults" ] || fail "self-test: no faulty netlist was written"
  for fault in $faults; do
    name=$(basename "$fault")
    if (run_shift "$work/run_$name" "" "" "$fault"/*.v) > "$work/$name.log" 2>&1; then
      cat "$work/$name.log"
      fail "self-test: $name: the check passed on a planted fault"
    fi
    echo "self-test: $name: $(cat "$fault/fault.txt")"
    reason=$(grep -m1 '^scan: error: ' "$work/$name.log") || fail "self-test: $name: the check failed without giving a reason"
    echo "self-test: $name: failed as it should, ${reason#scan: error: }"
  done
  echo "SCAN SELF-TEST PASS"
}

trace_options=""
models=""
out_dir=""
self=0
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) self=1; shift ;;
    --top|--clock) [ $# -ge 2 ] || usage; trace_options="$trace_options $1 $2"; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out_dir=$2; shift 2 ;;
    --model) [ $# -ge 2 ] || usage; models="$models $2"; shift 2 ;;
    -*) usage ;;
    *) break ;;
  esac
done

if [ $self -eq 1 ]; then
  self_test "$@"
else
  [ $# -ge 1 ] || usage
  run_shift "${out_dir:-$BUILD_DIR/scan_$(basename "$(dirname "$(realpath "$1")")")}" "$trace_options" "$models" "$@"
fi
