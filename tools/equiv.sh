#!/usr/bin/env bash
# usage: tools/equiv.sh TOP WORK NETLIST STAGES JOB_TEMPLATE [PORT...]
# the ports named are taken off both designs; EQUIV_LIBS, RTL_FILES, PARAMETERS, THREADS and WALL_SECONDS come from tools.mk
set -euo pipefail

top=$1
work=$2
netlist=$3
stages=$4
template=$5
shift 5
ports=("$@")

# eqcheck refuses paths through a link and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
here=$(pwd)

# candidate
if [ ${#ports[@]} -gt 0 ]; then
    dropped=()
    for port in "${ports[@]}"; do
        dropped+=(--port "$port")
    done
    python3 scripts/drop_ports.py "$netlist" "$work/in/$top.v" --top "$top" "${dropped[@]}"
else
    cp "$netlist" "$work/in/$top.v"
fi
cp -rl "$stages" "$work/in/stages" 2>/dev/null || cp -r "$stages" "$work/in/stages"

# reference
options=(--top "$top" --threads "$THREADS")
for library in $EQUIV_LIBS; do
    options+=(--lib "$library")
done
for parameter in $PARAMETERS; do
    options+=(-G "$parameter")
done
for port in "${ports[@]}"; do
    options+=(--remove-port "$port")
done
gatesyn ref "${options[@]}" -o "$work/in/$top.ref.v" --findings "$work/in/findings.txt" $RTL_FILES > "$work/ref.log" 2>&1 \
    || { cat "$work/ref.log"; exit 1; }
if grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' "$work/in/findings.txt"; then
    echo "equiv: the reference holds unknown values, see $work/in/findings.txt"
fi

# job
libraries=$(printf "'%s', " $EQUIV_LIBS)
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${libraries%, }|" -e "s|@THREADS@|$THREADS|" -e "s|@WALL@|$WALL_SECONDS|" \
    "$here/$template" > "$work/job.yaml"

# only exit 0 is a proof; 1 is a difference and 2 no answer
cd "$work"
status=0
eqcheck --config job.yaml > equiv.out 2>&1 || status=$?
grep -h 'Verdict' equiv.out || tail -n 20 equiv.out
if [ $status -ne 0 ]; then
    grep -h 'diagnosis' equiv.out | head -n 10 || true
    echo "equiv: $top netlist $netlist is not proved equal to the RTL (exit $status), see $work/equiv.out"
    exit 1
fi
touch pass
