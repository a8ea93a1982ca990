#!/bin/bash
set -euo pipefail

level=$1
netlist=$2
work=$3
shift 3
# tile_1600 and cluster_1600 are the 1.6 GHz grade of tile and cluster.
kind=${level%%_*}
top=fc_$kind
synth=$(dirname "$netlist")
[ -f "$synth/libraries.txt" ] || synth=build/$level/synth
# EQ_SYNTH names the synthesis folder where the level has none of its own.
[ -z "${EQ_SYNTH:-}" ] || synth=$EQ_SYNTH
here=$(pwd)

# The checker refuses paths through links and inputs beside the job, so it runs in the real folder with its inputs one below.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in/lib"

# LIBRARIES
ref_libs=()
job_libs=()
while read -r lib; do
  [ -n "$lib" ] || continue
  name=$(basename "${lib%.gz}")
  case $lib in
    *.gz) gunzip -c "$lib" > "$work/in/lib/$name" ;;
    *) cp "$lib" "$work/in/lib/$name" ;;
  esac
  ref_libs+=(--lib "$lib")
  job_libs+=("'in/lib/$name'")
done < <(
  # Repair after synthesis may use SLVT cells, so every flavour of each library is read.
  while read -r lib; do
    [ -n "$lib" ] || continue
    echo "$lib"
    case $lib in
      *_LVT_*) flavour=${lib/_LVT_/_SLVT_} ;;
      *_RVT_*) flavour=${lib/_RVT_/_SLVT_} ;;
      *) flavour= ;;
    esac
    if [ -n "$flavour" ] && [ -f "$flavour" ] && ! grep -qxF "$flavour" "$synth/libraries.txt"; then
      echo "$flavour"
    fi
  done < "$synth/libraries.txt" | sort -u
)

# REFERENCE
boxes=()
clocks="'clk'"
resets="rst_n: 0"
control_rule=on
if [ "$kind" = cluster ]; then
  boxes=(--blackbox fc_tile)
  clocks="'clk', 'pclk'"
  resets="rst_n: 0, presetn: 0"
  control_rule=off
fi
gatesyn ref --top "$top" "${ref_libs[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Where the RTL leaves a value open (a read past an array's end, say), any value of the netlist passes there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# CANDIDATE
# Scan chains are compared in functional mode only, so scan_out leaves the netlist's ports.
# A register's name ends with the kind of flop that synthesis chose ($_SDFFE_PP0P_, say), which
# the checker reads. An ECO netlist keeps the kinds of the synthesis it started from, so where
# the level's own synthesis names the same register with another kind, the copy takes that name.
python3 - "$netlist" "$work/in/netlist.v" "$top" "$synth/netlist.v" <<'PY'
import os, re, sys
source, target, top, synthesized = sys.argv[1:]
text = open(source).read()
start = re.search(r'\bmodule\s+' + top + r'\s*\(', text)
end = text.index(');', start.end())
ports = text[start.end():end]
ports = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', ports)
text = text[:start.end()] + ports + text[end:]
text = re.sub(r'\boutput(\s+\[[^\]]+\])?\s+scan_out\s*;', r'wire\1 scan_out;', text, count=1)
register = re.compile(r'\\(\S+?)\$_([A-Z0-9_]+)_(?=\s)')
if os.path.exists(synthesized):
    kinds = {}
    for match in register.finditer(open(synthesized).read()):
        kinds.setdefault(match.group(1), set()).add(match.group(2))
    renamed = set()
    def rename(match):
        theirs = kinds.get(match.group(1), set())
        if len(theirs) != 1 or match.group(2) in theirs:
            return match.group(0)
        renamed.add(match.group(1))
        return f"\\{match.group(1)}$_{next(iter(theirs))}_"
    text = register.sub(rename, text)
    print(f"candidate: {len(renamed)} registers renamed to the kind of the level's synthesis")
open(target, 'w').write(text)
PY
cp -r "$synth/hints" "$work/in/hints"

# JOB
sed -e "s/@TOP@/$top/g" -e "s|@LIBS@|$(IFS=,; echo "${job_libs[*]}")|" \
    -e "s/@CLOCKS@/$clocks/" -e "s/@RESETS@/$resets/" -e "s/@GOLDEN_X@/$golden_x/" -e "s/@CONTROL_RULE@/$control_rule/" \
    "$here/tools/eqcheck.job" > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
