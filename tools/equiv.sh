#!/usr/bin/env bash
# bash tools/equiv.sh NETLIST FOLDER RTL_FILES..
# proves NETLIST equal to the RTL with eqcheck; exit 0 only on a proof
set -euo pipefail

netlist=$1
folder=$2
shift 2
top=${DESIGN_NAME:-quire_irc}
threads=${THREADS:-4}
stages=${SYNTH_STAGES:-build/synth/stages}
budget=${EQUIV_BUDGET_S:-3600}
clocks=${EQUIV_CLOCKS:-pix_clk pclk}
constants=${EQUIV_CONSTANTS:-scan_en: 0}
removed=${EQUIV_REMOVED-scan_out}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/ref" "$work/net" "$work/lib" "$work/hints" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/ref" "$work/net" "$work/lib" "$work/hints"

# slow corner libraries, unpacked once and linked into each job
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
cache=$(dirname "$work")/.libraries
mkdir -p "$cache"
libraries=()
sources=()
for vt in LVT SLVT RVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    found=("$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
    if [ ${#found[@]} -ne 1 ] || [ ! -f "${found[0]}" ]; then
      echo "equiv.sh: expected one $group $vt SS library" >&2
      exit 2
    fi
    libraries+=("$(basename "${found[0]}" .gz)")
    sources+=("${found[0]}")
  done
done
for macro in fakeram7_64x28 fakeram_256x64 fakeram_256x128; do
  libraries+=("$macro.lib")
  sources+=("$nldm/$macro.lib")
done
for i in "${!libraries[@]}"; do
  if [ ! -s "$cache/${libraries[$i]}" ]; then
    case ${sources[$i]} in
      *.gz) gzip -dc "${sources[$i]}" > "$cache/${libraries[$i]}.part" ;;
      *) cp "${sources[$i]}" "$cache/${libraries[$i]}.part" ;;
    esac
    mv "$cache/${libraries[$i]}.part" "$cache/${libraries[$i]}"
  fi
  ln "$cache/${libraries[$i]}" "$work/lib/" 2>/dev/null || cp "$cache/${libraries[$i]}" "$work/lib/"
  libraries[$i]=lib/${libraries[$i]}
done
lib_flags=()
for library in "${libraries[@]}"; do
  lib_flags+=(--lib "$work/$library")
done

# reference from the RTL, without the scan outputs that the layout rewires
remove_flags=()
for port in $removed; do
  remove_flags+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${lib_flags[@]}" "${remove_flags[@]}" \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "$@" > "$work/ref/ref.log" 2>&1 \
  || { tail -20 "$work/ref/ref.log"; exit 2; }

# candidate: the netlist without its scan outputs
if [ -n "$removed" ]; then
  python3 tools/strip_ports.py $removed < "$netlist" > "$work/net/$top.v"
else
  cp "$netlist" "$work/net/$top.v"
fi

# synthesis stages guide the search
if [ -d "$stages" ]; then
  cp -al "$stages/." "$work/hints/" 2>/dev/null || cp -r "$stages/." "$work/hints/"
fi

quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBRARIES@|${quoted%, }|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@CLOCKS@|${clocks// /, }|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@BUDGET@|$budget|" \
    tools/equiv.yaml > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
tail -5 equiv.log
case $status in
  0) echo "equivalence: proved" ;;
  1) echo "equivalence: NOT EQUIVALENT (see $work/equiv.log)" ;;
  2) echo "equivalence: no answer within the budget, which is a failure" ;;
  *) echo "equivalence: checker ended with $status, which is a failure" ;;
esac
exit $status
