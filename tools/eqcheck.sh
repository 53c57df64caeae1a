#!/bin/bash
# Equivalence of a placed netlist and its RTL
set -euo pipefail

quoted() {
  local list=""
  for word in "$@"; do
    list="$list'$word', "
  done
  echo "${list%, }"
}

# Work in the real folder, since eqcheck refuses a path through a link
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Write the reference from the RTL, without the scan outputs
lib_flags=()
for lib in $SLOW_LIBS; do
  lib_flags+=(--lib "$lib")
done
removed_flags=()
for port in $EQUIV_REMOVED_PORTS; do
  removed_flags+=(--remove-port "$port")
done
echo "eqcheck: reference of $TOP"
gatesyn ref --top "$TOP" "${lib_flags[@]}" "${removed_flags[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" $RTL_FILES > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist without the scan outputs, and the synthesis stages as hints
port_flags=()
for port in $EQUIV_REMOVED_PORTS; do
  port_flags+=(--port "$port")
done
python3 scripts/netlist_without_ports.py "$NETLIST" "$work/in/net.v" --top "$TOP" "${port_flags[@]}"
cp -r "$SYNTH_DIR/stages" "$work/in/stages"

constants=""
for name in $EQUIV_CONSTANTS; do
  constants="$constants$name: 0, "
done
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|$(quoted $SLOW_LIBS)|" -e "s|@CLOCKS@|$(quoted $EQUIV_CLOCKS)|" \
  -e "s|@CONSTANTS@|${constants%, }|" -e "s|@THREADS@|$THREADS|" tools/eqcheck_job.yaml > "$work/job.yaml"

# Only exit 0 is a proof
echo "eqcheck: $NETLIST against the RTL"
status=0
(cd "$work" && eqcheck --config job.yaml > run.txt 2>&1) || status=$?
grep 'Verdict' "$work/run.txt" | sed 's/^.*\] //'
if [ "$status" -ne 0 ]; then
  echo "eqcheck: no proof (exit $status), see $work/eqcheck.log"
  exit 1
fi
