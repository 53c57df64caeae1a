#!/bin/sh
# Latency check of the slice's RTL with the testbench's probes

set -eu

usage() {
  echo "usage: tools/latency.sh" >&2
  echo "  BUILD_DIR (build/checks/latency), SEEDS (\"1 2\"), THREADS (2)," >&2
  echo "  PEQ_TB_LATENCY_LIMIT (13), RUN_SECONDS (600), DESIGN (design.json)," >&2
  echo "  MODELS (tb/models/*.sv)" >&2
  exit 2
}

fail() {
  echo "latency: $*"
  echo "LATENCY FAIL"
  exit 1
}

[ $# -eq 0 ] || usage

BUILD_DIR=${BUILD_DIR:-build/checks/latency}
DESIGN=${DESIGN:-design.json}
MODELS=${MODELS:-tb/models/*.sv}
SEEDS=${SEEDS:-1 2}
THREADS=${THREADS:-2}
RUN_SECONDS=${RUN_SECONDS:-600}
# The bench's own limit unless it is lowered
LIMIT=${PEQ_TB_LATENCY_LIMIT:-13}
[ -d tb ] && [ -d tests/scan ] || fail "run from the project's root"
[ -f "$DESIGN" ] || fail "missing design file $DESIGN"
case $LIMIT in ''|*[!0-9]*) fail "PEQ_TB_LATENCY_LIMIT is not a number: $LIMIT" ;; esac
[ -n "$SEEDS" ] || fail "no seeds given"

mkdir -p "$BUILD_DIR"
files="$BUILD_DIR/files.f"
runs="$BUILD_DIR/runs.txt"

# The RTL as the design file lists it, the memory models, then the bench
python3 - "$files" "$runs" "$SEEDS" "$DESIGN" "$MODELS" <<'EOF' || fail "the file list or the runs could not be made from $DESIGN"
import glob, json, sys
files_path, runs_path, seeds, design_path, models = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4], sys.argv[5]
design = json.load(open(design_path))
bench = design["bench"]
lines = []
for pattern in design["files"] + [models] + bench["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"latency: {design_path}: nothing matches {pattern}")
    lines += matches
lines += [f"+incdir+{folder}" for folder in design["inc"] + bench["inc"]]
with open(files_path, "w") as out:
    out.write("\n".join(lines) + "\n")

# Each of the bench's runs; one that names its seed runs once, every other once a seed
if not bench["plusargs"]:
    sys.exit(f"latency: {design_path}: the bench lists no runs")
with open(runs_path, "w") as out:
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        test = next((word[len("+test="):] for word in words if word.startswith("+test=")), None)
        if test is None:
            sys.exit(f"latency: {design_path}: bench run '{plusargs}' names no test")
        fixed = [word[len("+seed="):] for word in words if word.startswith("+seed=")]
        for seed in fixed or seeds:
            extra = "" if fixed else f" +seed={seed}"
            out.write(f"{test}_seed{seed} {seed} {plusargs}{extra}\n")
EOF
while read -r file; do
  case $file in +incdir+*) continue ;; esac
  [ -f "$file" ] || fail "missing file $file, listed in $files"
done < "$files"

python3 tests/scan/cell_models.py "$BUILD_DIR/cells" || fail "the cell models could not be made"
command -v timeout > /dev/null || fail "timeout is not on PATH"

echo "latency: $(wc -l < "$runs") runs of the bench, seeds $SEEDS, limit $LIMIT cycles, logs in $BUILD_DIR"
figure=""
while read -r name seed plusargs; do
  log="$BUILD_DIR/$name.log"
  start=$(date +%s)
  status=0
  # shellcheck disable=SC2086
  timeout "$RUN_SECONDS" poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads "$THREADS" \
    --seed "$seed" -DPEQ_TB_PROBES -DPEQ_TB_LATENCY_LIMIT="$LIMIT" \
    -f "$BUILD_DIR/cells/cells.f" -f "$files" --top peq_tb $plusargs > "$log" 2>&1 < /dev/null || status=$?
  seconds=$(( $(date +%s) - start ))

  # A clean exit with one verdict and one figure
  if [ "$status" -eq 124 ]; then
    fail "$name: no end after $RUN_SECONDS s (log $log)"
  elif [ "$status" -ne 0 ]; then
    reason=$(sed -n 's/^BENCH FAIL //p' "$log" | head -1)
    [ -n "$reason" ] || { tail -20 "$log"; reason="no verdict in the log"; }
    fail "$name: the simulator exited with $status: $reason"
  fi
  grep -q '^BENCH PASS$' "$log" || fail "$name: no BENCH PASS in $log"
  count=$(grep -c '^FIGURE latency_cycles ' "$log") || true
  [ "$count" -eq 1 ] || fail "$name: $count FIGURE latency_cycles lines in $log, not one"
  cycles=$(sed -n 's/^FIGURE latency_cycles \([0-9][0-9]*\)$/\1/p' "$log")
  [ -n "$cycles" ] || fail "$name: the FIGURE latency_cycles line holds no number"
  [ "$cycles" -le "$LIMIT" ] || fail "$name: $cycles cycles, over $LIMIT"
  [ -z "$figure" ] || [ "$cycles" -eq "$figure" ] || fail "$name: $cycles cycles, where the runs before gave $figure"
  figure=$cycles
  echo "latency: $name: $cycles cycles (${seconds} s)"
done < "$runs"

echo "latency: $figure cycles in every run"
echo "LATENCY PASS"
