#!/bin/sh
# Lane stop and rejoin tests

set -eu

TESTS="trigger_idle restart_slot rejoin_window lane_reset_phase window_edges"

usage() {
  echo "usage: tools/lane_stop.sh [--out DIR] [--taps N] [TEST ...] [FILE.sv|FILE.f ...]" >&2
  echo "       tools/lane_stop.sh --self-test" >&2
  echo "  TEST: $TESTS; by default all five, and trigger_idle at 3 taps" >&2
  echo "  BUILD_DIR (build/lane_stop), THREADS (2), SEED (1), RUN_SECONDS (300)" >&2
  exit 2
}

fail() {
  echo "lane_stop: $*"
  echo "LANE STOP FAIL"
  exit 1
}

THREADS=${THREADS:-2}
SEED=${SEED:-1}
RUN_SECONDS=${RUN_SECONDS:-300}
BUILD_DIR=${BUILD_DIR:-build/lane_stop}
BENCH=tests/lane_stop/lane_stop_tb.sv
CASES=tests/cases/lane_stop
[ -f design.json ] && [ -f "$BENCH" ] || fail "run from the project's root"
command -v timeout > /dev/null || fail "timeout is not on PATH"
[ "$THREADS" -ge 1 ] && [ "$THREADS" -le 4 ] || fail "THREADS must be 1 to 4"

# List the slice's RTL as design.json gives it, then the memory models
rtl_files() {
  python3 - <<'EOF'
import glob, json, sys
for pattern in json.load(open("design.json"))["files"] + ["tb/models/*.sv"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"lane_stop: nothing matches {pattern}")
    print("\n".join(matches))
EOF
}

# Write the file list of a run, from the given files or the RTL
list_files() {
  files=$1
  shift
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
}

# Swap the package for a copy with another tap count
set_taps() {
  files=$1
  taps=$2
  package=$(grep -E '(^|/)peq_pkg\.sv$' "$files") || fail "no peq_pkg.sv in $files"
  [ "$(echo "$package" | wc -l)" -eq 1 ] || fail "more than one peq_pkg.sv in $files"
  copy="$(dirname "$files")/peq_pkg.sv"
  sed -E "s/^([[:space:]]*localparam int TAPS = )[0-9]+;/\1$taps;/" "$package" > "$copy"
  grep -q "^[[:space:]]*localparam int TAPS = $taps;" "$copy" || fail "TAPS could not be set in a copy of $package"
  sed "s|^$package\$|$copy|" "$files" > "$files.taps"
  mv "$files.taps" "$files"
}

# Run one test on a file list; the status is 0 only on the bench's pass
run_one() {
  run_dir=$1
  test=$2
  files=$3
  cells=$4
  label=$5
  log="$run_dir/sim.log"
  rm -f "$run_dir/status"
  start=$(date +%s)
  { timeout "$RUN_SECONDS" poppy sim -nospecify --timescale 1ns/1ps --threads "$THREADS" \
      --build-threads "$THREADS" --seed "$SEED" ${PROBES:+"$PROBES"} -f "$cells" -f "$files" \
      "$BENCH" --top lane_stop_tb +test="$test" 2>&1 < /dev/null
    echo $? > "$run_dir/status"
  } | tee "$log" | grep --line-buffered '^lane_stop: ' || true
  seconds=$(($(date +%s) - start))
  status=$(cat "$run_dir/status" 2>/dev/null) || { echo "lane_stop: $label: the simulator's exit status is missing"; return 1; }

  # Pass only on a clean exit whose verdict is a pass
  verdict=$(grep -E '^LANE STOP (PASS|FAIL)$' "$log" | tail -1) || true
  if [ "$status" -eq 124 ]; then
    echo "lane_stop: $label: no end after $RUN_SECONDS s"
  elif [ "$verdict" = "LANE STOP FAIL" ]; then
    echo "lane_stop: $label: FAIL, $(grep -c '^lane_stop: ERROR ' "$log") errors, in $seconds s"
  elif [ "$status" -ne 0 ]; then
    tail -20 "$log"
    echo "lane_stop: $label: the simulator exited with $status"
  elif [ "$verdict" = "LANE STOP PASS" ]; then
    echo "lane_stop: $label: pass in $seconds s"
    return 0
  else
    echo "lane_stop: $label: no verdict in the log"
  fi
  return 1
}

# Run each test, given as NAME or NAME:TAPS, on the given files or the RTL
run_tests() {
  out_dir=$1
  runs=$2
  shift 2
  mkdir -p "$out_dir"
  list_files "$out_dir/files.f" "$@"

  # Build the bench's probes inside the design only on the RTL, which a netlist lacks
  PROBES=""
  if grep -Eq '(^|/)peq_align_ctrl\.sv$' "$out_dir/files.f"; then
    PROBES=-DPEQ_TB_PROBES
  fi
  python3 tests/scan/cell_models.py "$out_dir/cells" > /dev/null || fail "the cell models could not be made"
  echo "lane_stop: $(wc -l < "$out_dir/files.f") files, logs in $out_dir"
  failed=""
  for run in $runs; do
    test=${run%%:*}
    taps=${run#"$test"}
    taps=${taps#:}
    run_dir="$out_dir/$test${taps:+_taps$taps}"
    mkdir -p "$run_dir"
    cp "$out_dir/files.f" "$run_dir/files.f"
    [ -z "$taps" ] || set_taps "$run_dir/files.f" "$taps"
    label="$test${taps:+ at $taps taps}"
    echo "lane_stop: $label"
    run_one "$run_dir" "$test" "$run_dir/files.f" "$out_dir/cells/cells.f" "$label" || failed="$failed $test${taps:+:$taps}"
  done
  [ -z "$failed" ] || fail "failed:$failed"
  echo "LANE STOP PASS"
}

# Apply each patch of the cases folder to a copy of the RTL, and expect the tests on its second line to fail
self_test() {
  patches=$(ls "$CASES"/*.patch 2>/dev/null) || true
  [ -n "$patches" ] || fail "self-test: no patches in $CASES"
  for patch_file in $patches; do
    name=$(basename "$patch_file" .patch)
    work="$BUILD_DIR/self_test/$name"
    rm -rf "$work"
    mkdir -p "$work/rtl"
    expected=$(sed -n '2s/^Fails: //p' "$patch_file")
    [ -n "$expected" ] || fail "self-test: $name: no 'Fails:' line after the description"

    # Copy the RTL and plant the fault
    rtl_files > "$work/rtl.f" || fail "self-test: the RTL file list could not be made"
    while read -r file; do
      mkdir -p "$work/rtl/$(dirname "$file")"
      cp "$file" "$work/rtl/$file"
    done < "$work/rtl.f"
    patch -s -p1 -d "$work/rtl" < "$patch_file" || fail "self-test: $name: the patch does not apply"
    sed "s|^|$work/rtl/|" "$work/rtl.f" > "$work/planted.f"

    echo "self-test: $name: $(head -1 "$patch_file")"
    for test in $expected; do
      case " $TESTS " in
        *" $test "*) ;;
        *) fail "self-test: $name: unknown test $test" ;;
      esac
      if (run_tests "$work/run" "$test" "$work/planted.f") > "$work/$test.log" 2>&1; then
        cat "$work/$test.log"
        fail "self-test: $name: $test passed on a planted fault"
      fi

      # A build or run error is no catch: the bench itself must report the fault
      log="$work/run/$test/sim.log"
      if ! grep -q '^LANE STOP FAIL$' "$log" 2>/dev/null || ! grep -q '^lane_stop: ERROR ' "$log"; then
        tail -20 "$work/$test.log"
        fail "self-test: $name: $test failed without the bench finding a fault"
      fi
      count=$(grep -c '^lane_stop: ERROR ' "$log")
      lines=lines
      [ "$count" -ne 1 ] || lines=line
      echo "self-test: $name: $test failed as it should, with $count ERROR $lines, the first:"
      grep '^lane_stop: ERROR ' "$log" | head -4 | sed 's/^lane_stop: /  /'
    done
  done
  echo "LANE STOP SELF-TEST PASS"
}

case ${1:-} in
  --self-test)
    [ $# -eq 1 ] || usage
    self_test
    ;;
  -h|--help)
    usage
    ;;
  *)
    out_dir="$BUILD_DIR/rtl"
    taps=""
    tests=""
    files=""
    while [ $# -gt 0 ]; do
      case $1 in
        --out) [ $# -ge 2 ] || usage; out_dir=$2; shift 2 ;;
        --taps) [ $# -ge 2 ] || usage; taps=$2; shift 2 ;;
        -*) usage ;;
        *.sv|*.v|*.f) files="$files $1"; shift ;;
        *)
          case " $TESTS " in
            *" $1 "*) tests="$tests $1"; shift ;;
            *) echo "lane_stop: unknown test $1" >&2; usage ;;
          esac
          ;;
      esac
    done
    if [ -n "$taps" ]; then
      case $taps in
        3|4|5|6|7) ;;
        *) fail "the tap count must be 3 to 7" ;;
      esac
    fi

    # By default every test, and trigger_idle again at 3 taps
    if [ -z "$tests" ]; then
      runs="$TESTS"
      [ -n "$taps" ] || runs="$runs trigger_idle:3"
    else
      runs=$tests
    fi
    if [ -n "$taps" ]; then
      runs=$(for run in $runs; do echo "${run%%:*}:$taps"; done)
    fi
    # shellcheck disable=SC2086
    run_tests "$out_dir" "$runs" $files
    ;;
esac
