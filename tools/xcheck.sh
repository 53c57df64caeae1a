#!/bin/sh
# Four-state reset check

set -eu

usage() {
  echo "usage: tools/xcheck.sh lane|slice [--out DIR] [FILE.v|FILE.sv|FILE.f ...]" >&2
  echo "       tools/xcheck.sh --self-test" >&2
  exit 2
}

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

THREADS=${THREADS:-2}
SEED=${SEED:-1}
BUILD_DIR=${BUILD_DIR:-build/checks}
[ -f design.json ] && [ -d tests/xcheck ] || fail "run from the project's root"

# List the level's RTL as its design file gives it, with the memory models at the top
rtl_files() {
  case $1 in
    lane) design=designs/peq_lane.json ;;
    slice) design=design.json ;;
  esac
  python3 - "$design" "$1" <<'EOF'
import glob, json, sys
design, level = sys.argv[1], sys.argv[2]
for pattern in json.load(open(design))["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"xcheck: {design}: nothing matches {pattern}")
    print("\n".join(matches))
if level == "slice":
    models = sorted(glob.glob("tb/models/*.sv"))
    if not models:
        sys.exit("xcheck: no memory models in tb/models")
    print("\n".join(models))
EOF
}

# Run the check of one level on the given files
run_check() {
  level=$1
  out_dir=$2
  shift 2
  mkdir -p "$out_dir"
  files="$out_dir/files.f"

  if [ $# -eq 0 ]; then
    rtl_files "$level" > "$files" || fail "the RTL file list could not be made"
  else
    : > "$files"
    for file in "$@"; do
      [ -f "$file" ] || fail "missing file $file"
      case $file in
        *.f) grep -v '^[[:space:]]*$' "$file" >> "$files" ;;
        *) echo "$file" >> "$files" ;;
      esac
    done

    # Add the package for the testbench's sizes where a netlist comes without it
    if ! grep -q 'peq_pkg\.sv$' "$files"; then
      sed -i '1i rtl/common/peq_pkg.sv' "$files"
    fi
  fi
  while read -r file; do
    [ -f "$file" ] || fail "missing file $file, listed in $files"
  done < "$files"

  python3 tests/scan/cell_models.py "$out_dir/cells" || fail "the cell models could not be made"

  # Show the testbench's progress while the log is written
  echo "xcheck: $level on $(wc -l < "$files") files, log in $out_dir/sim.log"
  rm -f "$out_dir/status"
  { poppy sim -nospecify --timescale 1ns/1ps --threads "$THREADS" --build-threads "$THREADS" \
      --seed "$SEED" -f "$out_dir/cells/cells.f" -f "$files" -Itests/xcheck \
      "tests/xcheck/xcheck_${level}_tb.sv" --top "xcheck_${level}_tb" 2>&1
    echo $? > "$out_dir/status"
  } | tee "$out_dir/sim.log" | grep --line-buffered '^xcheck:' || true
  status=$(cat "$out_dir/status" 2>/dev/null) || fail "the simulator's exit status is missing"

  # Pass only on a clean exit whose last verdict is a pass
  verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$out_dir/sim.log" | tail -1) || true
  if [ "$status" -ne 0 ]; then
    tail -20 "$out_dir/sim.log"
    fail "the simulator exited with $status"
  fi
  case $verdict in
    "XCHECK PASS") ;;
    "XCHECK FAIL") fail "$level: the testbench found a fault" ;;
    *) fail "$level: no verdict in the log" ;;
  esac
  echo "XCHECK PASS"
}

# Plant each fault of tests/cases/xcheck_LEVEL_*/ in a copy of the RTL, and expect the check to fail
self_test() {
  cases=$(ls -d tests/cases/xcheck_*/ 2>/dev/null) || true
  [ -n "$cases" ] || fail "self-test: no cases in tests/cases/xcheck_*"
  for case_dir in $cases; do
    name=$(basename "$case_dir")
    level=$(echo "$name" | cut -d_ -f2)
    case $level in lane|slice) ;; *) fail "self-test: $name names no level" ;; esac
    [ -f "$case_dir/fault.patch" ] || fail "self-test: $name has no fault.patch"
    work="$BUILD_DIR/self_test/$name"
    rm -rf "$work"
    mkdir -p "$work/rtl"

    # Copy the RTL and plant the fault
    rtl_files "$level" > "$work/rtl.f" || fail "self-test: the RTL file list could not be made"
    while read -r file; do
      mkdir -p "$work/rtl/$(dirname "$file")"
      cp "$file" "$work/rtl/$file"
    done < "$work/rtl.f"
    patch -s -p1 -d "$work/rtl" < "$case_dir/fault.patch" || fail "self-test: $name: the patch does not apply"
    sed "s|^|$work/rtl/|" "$work/rtl.f" > "$work/planted.f"

    echo "self-test: $name: $(head -1 "$case_dir/fault.patch")"
    if (run_check "$level" "$work/run" "$work/planted.f") > "$work/check.log" 2>&1; then
      cat "$work/check.log"
      fail "self-test: $name: the check passed on a planted fault"
    fi
    grep -q 'unknown in [0-9]* cycles' "$work/run/sim.log" || {
      cat "$work/check.log"
      fail "self-test: $name: the check failed without finding an unknown"
    }
    echo "self-test: $name: failed as it should:"
    grep 'unknown in [0-9]* cycles' "$work/run/sim.log" | sed 's/^xcheck: /  /'
  done
  echo "XCHECK SELF-TEST PASS"
}

[ $# -ge 1 ] || usage
case $1 in
  --self-test)
    [ $# -eq 1 ] || usage
    self_test
    ;;
  lane|slice)
    level=$1
    shift
    out_dir="$BUILD_DIR/xcheck_$level"
    files=""
    while [ $# -gt 0 ]; do
      case $1 in
        --out) [ $# -ge 2 ] || usage; out_dir=$2; shift 2 ;;
        -*) usage ;;
        *) files="$files $1"; shift ;;
      esac
    done
    # shellcheck disable=SC2086
    run_check "$level" "$out_dir" $files
    ;;
  *)
    usage
    ;;
esac
