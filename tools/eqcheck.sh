#!/usr/bin/env bash
set -euo pipefail

tools=$(cd "$(dirname "$0")" && pwd)
threads=4
budget=3600
golden_x=auto
libs=() clocks=() boxes=() removed=() params=()
while (($#)); do
  case $1 in
    --top) top=$2 ;;
    --netlist) netlist=$(realpath "$2") ;;
    --stages) stages=$2; [[ $stages == none ]] || stages=$(realpath "$2") ;;
    --files) files=$2 ;;
    --work) work=$2 ;;
    --lib) libs+=("$(realpath "$2")") ;;
    --clock) clocks+=("$2") ;;
    --blackbox) boxes+=("$2") ;;
    --remove-port) removed+=("$2") ;;
    --param) params+=("$2") ;;
    --threads) threads=$2 ;;
    --budget) budget=$2 ;;
    --golden-x) golden_x=$2 ;;
    *) echo "eqcheck.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done
for name in top netlist stages files work; do
  [[ -n ${!name:-} ]] || { echo "eqcheck.sh: missing --$name" >&2; exit 2; }
done
((${#clocks[@]})) || { echo "eqcheck.sh: no --clock given" >&2; exit 2; }

sources=()
while read -r source; do
  [[ -n $source ]] && sources+=("$(realpath "$source")")
done < "$files"

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/in"
cd "$work"

# REFERENCE
flags=()
for lib in "${libs[@]}"; do flags+=(--lib "$lib"); done
for box in "${boxes[@]}"; do flags+=(--blackbox "$box"); done
for port in "${removed[@]}"; do flags+=(--remove-port "$port"); done
for param in "${params[@]}"; do flags+=(-G "$param"); done
gatesyn ref --top "$top" --threads "$threads" "${flags[@]}" \
  -o in/ref.v --findings in/ref.findings "${sources[@]}" > ref.log 2>&1 \
  || { tail -n 20 ref.log >&2; exit 3; }
# Where the RTL leaves a value open, the netlist may take any value there, as in simulation of x.
if [[ $golden_x == auto ]]; then
  golden_x=free
  if grep -E '^(x|undriven|full_case|parallel_case) ' in/ref.findings >&2; then
    golden_x=dont_care
    echo "eqcheck.sh: the RTL leaves the values above open, so golden_x is dont_care" >&2
  fi
fi

# CANDIDATE
strip=()
for port in "${removed[@]}"; do strip+=(--port "$port"); done
python3 "$tools/strip_ports.py" "$netlist" in/net.v --top "$top" "${strip[@]}"
# A netlist against another netlist has no synthesis stages to give as hints.
hints_rule='s|^hints:.*$|&|'
if [[ $stages == none ]]; then
  hints_rule='/^hints:/d'
else
  cp -rL "$stages" in/stages
fi

# JOB
quoted() { local item out=""; for item; do out+="${out:+, }'$item'"; done; echo "$out"; }
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$(quoted "${libs[@]}")|" -e "s|@CLOCKS@|$(quoted "${clocks[@]}")|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" -e "$hints_rule" \
    "$tools/eqcheck.yaml.in" > job.yaml

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict' run.log || tail -n 20 run.log
exit "$status"
