#!/bin/sh
# HISTORY_CONTROL write test

set -eu

usage() {
  echo "usage: tools/history_control.sh [--out DIR] [FILE.sv|FILE.f ...]" >&2
  echo "       tools/history_control.sh --self-test" >&2
  echo "  BUILD_DIR (build/history_control), THREADS (2), SEED (1), RUN_SECONDS (300)" >&2
  exit 2
}

fail() {
  echo "history_control: $*"
  echo "HISTORY CONTROL FAIL"
  exit 1
}

THREADS=${THREADS:-2}
SEED=${SEED:-1}
RUN_SECONDS=${RUN_SECONDS:-300}
BUILD_DIR=${BUILD_DIR:-build/history_control}
BENCH=tests/history_control/history_control_tb.sv
CASES=tests/cases/history_control
[ -f design.json ] && [ -f "$BENCH" ] || fail "run from the project's root"
command -v timeout > /dev/null || fail "timeout is not on PATH"

# List the slice's RTL as design.json gives it, then the memory models
rtl_files() {
  python3 - <<'EOF'
import glob, json, sys
for pattern in json.load(open("design.json"))["files"] + ["tb/models/*.sv"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"history_control: nothing matches {pattern}")
    print("\n".join(matches))
EOF
}

# Run the bench on the given files, or on the RTL
run_test() {
  out_dir=$1
  shift
  mkdir -p "$out_dir"
  files="$out_dir/files.f"
  if [ $# -eq 0 ]; then
    rtl_files > "$files" || fail "the RTL file list could not be made"
  else
    : > "$files"
    for file in "$@"; do
      [ -f "$file" ] || fail "missing file $file"
      case $file in
        *.f) grep -v '^[[:space:]]*$' "$file" >> "$files" ;;
        *) echo "$file" >> "$files" ;;
      esac
    done
  fi
  while read -r file; do
    [ -f "$file" ] || fail "missing file $file, listed in $files"
  done < "$files"

  python3 tests/scan/cell_models.py "$out_dir/cells" > /dev/null || fail "the cell models could not be made"

  # Show the bench's progress while the log is written
  echo "history_control: $(wc -l < "$files") files, log in $out_dir/sim.log"
  rm -f "$out_dir/status"
  { timeout "$RUN_SECONDS" poppy sim -nospecify --timescale 1ns/1ps --threads "$THREADS" \
      --build-threads "$THREADS" --seed "$SEED" -f "$out_dir/cells/cells.f" -f "$files" \
      "$BENCH" --top history_control_tb 2>&1 < /dev/null
    echo $? > "$out_dir/status"
  } | tee "$out_dir/sim.log" | grep --line-buffered '^history_control: ' || true
  status=$(cat "$out_dir/status" 2>/dev/null) || fail "the simulator's exit status is missing"

  # Pass only on a clean exit whose verdict is a pass
  verdict=$(grep -E '^HISTORY CONTROL (PASS|FAIL)$' "$out_dir/sim.log" | tail -1) || true
  if [ "$status" -eq 124 ]; then
    fail "no end after $RUN_SECONDS s"
  elif [ "$status" -ne 0 ]; then
    [ "$verdict" = "HISTORY CONTROL FAIL" ] || tail -20 "$out_dir/sim.log"
    fail "the simulator exited with $status"
  fi
  case $verdict in
    "HISTORY CONTROL PASS") ;;
    "HISTORY CONTROL FAIL") fail "the bench found a fault" ;;
    *) fail "no verdict in the log" ;;
  esac
  echo "HISTORY CONTROL PASS"
}

# Apply each patch of the cases folder to a copy of the RTL, and expect the bench to fail
self_test() {
  patches=$(ls "$CASES"/*.patch 2>/dev/null) || true
  [ -n "$patches" ] || fail "self-test: no patches in $CASES"
  for patch_file in $patches; do
    name=$(basename "$patch_file" .patch)
    work="$BUILD_DIR/self_test/$name"
    rm -rf "$work"
    mkdir -p "$work/rtl"

    # Copy the RTL and plant the fault
    rtl_files > "$work/rtl.f" || fail "self-test: the RTL file list could not be made"
    while read -r file; do
      mkdir -p "$work/rtl/$(dirname "$file")"
      cp "$file" "$work/rtl/$file"
    done < "$work/rtl.f"
    patch -s -p1 -d "$work/rtl" < "$patch_file" || fail "self-test: $name: the patch does not apply"
    sed "s|^|$work/rtl/|" "$work/rtl.f" > "$work/planted.f"

    echo "self-test: $name: $(head -1 "$patch_file")"
    if (run_test "$work/run" "$work/planted.f") > "$work/test.log" 2>&1; then
      cat "$work/test.log"
      fail "self-test: $name: the test passed on a planted fault"
    fi

    # A build or run error is no catch: the bench itself must report the fault
    if ! grep -q '^HISTORY CONTROL FAIL$' "$work/run/sim.log" || ! grep -q '^history_control: ERROR ' "$work/run/sim.log"; then
      tail -20 "$work/test.log"
      fail "self-test: $name: the test failed without the bench finding a fault"
    fi
    echo "self-test: $name: failed as it should:"
    grep '^history_control: ERROR ' "$work/run/sim.log" | sed 's/^history_control: /  /'
  done
  echo "HISTORY CONTROL SELF-TEST PASS"
}

[ $# -ge 1 ] || { run_test "$BUILD_DIR/rtl"; exit 0; }
case $1 in
  --self-test)
    [ $# -eq 1 ] || usage
    self_test
    ;;
  -h|--help)
    usage
    ;;
  *)
    out_dir="$BUILD_DIR/rtl"
    files=""
    while [ $# -gt 0 ]; do
      case $1 in
        --out) [ $# -ge 2 ] || usage; out_dir=$2; shift 2 ;;
        -*) usage ;;
        *) files="$files $1"; shift ;;
      esac
    done
    # shellcheck disable=SC2086
    run_test "$out_dir" $files
    ;;
esac
