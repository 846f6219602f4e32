#!/usr/bin/env bash
# bash tools/eco_proof.sh FOLDER [FAULT.sed]
# proves the ECO revision with BLACK_EN held clear equal to the RTL of the freeze commit;
# exit 0 only when both jobs prove, 1 when either finds a difference, 2 or more otherwise
set -euo pipefail
export LC_ALL=C

folder=$1
fault=${2:-}
top=${DESIGN_NAME:-quire_irc}
threads=${THREADS:-4}
sdc=${FUNC_SDC:-constraints/func.sdc}

commit=$(tr -d '[:space:]' < signoff/rtl_freeze)
if ! [[ $commit =~ ^[0-9a-f]{40}$ ]]; then
  echo "eco_proof: signoff/rtl_freeze names no commit" >&2
  exit 2
fi
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/base.json)

mkdir -p "$folder"
for part in freeze patched held clear pass synth_freeze synth_held synth_clear bit_clear pass_flag; do
  rm -rf "${folder:?}/$part"
done

# copy_tree FROM TO: the design's sources
copy_tree() {
  for file in $files; do
    mkdir -p "$2/$(dirname "$file")"
    cp "$1/$file" "$2/$file"
  done
}

# edit_line TREE FILE EXPRESSION LINES: a sed edit that must change exactly LINES lines
edit_line() {
  sed -e "$3" "$1/$2" > "$1/$2.edit"
  local changed
  changed=$(diff "$1/$2" "$1/$2.edit" | grep -c '^>' || true)
  if [ "$changed" -ne "$4" ]; then
    echo "eco_proof: '$3' changed $changed lines of $2, expected $4" >&2
    exit 2
  fi
  mv "$1/$2.edit" "$1/$2"
}

# reference from git at the freeze commit, not from the working tree
for file in $files; do
  mkdir -p "$folder/freeze/$(dirname "$file")"
  git show "$commit:$file" > "$folder/freeze/$file"
done

# the ECO revision's sources as make eco-source writes them
source_tree=${ECO_SOURCE:?ECO_SOURCE names the patched sources}
if [ ! -f "$source_tree/applied" ]; then
  echo "eco_proof: $source_tree holds no patched sources" >&2
  exit 2
fi
copy_tree "$source_tree" "$folder/patched"

# the fault of the bad case goes into the patched copy before anything is held
if [ -n "$fault" ]; then
  changed=0
  for file in $files; do
    sed -f "$fault" "$folder/patched/$file" > "$folder/patched/$file.edit"
    changed=$((changed + $(diff "$folder/patched/$file" "$folder/patched/$file.edit" | grep -c '^>' || true)))
    mv "$folder/patched/$file.edit" "$folder/patched/$file"
  done
  echo "eco_proof: $fault changed $changed lines"
  if [ "$changed" -eq 0 ]; then
    echo "eco_proof: $fault changed nothing" >&2
    exit 2
  fi
fi

# held: CTRL bit 3 and its shadow become the base's constant 0
copy_tree "$folder/patched" "$folder/held"
for pair in irc_apb_regs.sv:reg_black_en irc_cfg_xfer.sv:cfg_black_en; do
  file=rtl/${pair%%:*}
  name=${pair#*:}
  sed -e "/^ *$name <= /d" -e "s/^endmodule\$/  assign $name = 1'b0;\n\nendmodule/" \
    "$folder/patched/$file" > "$folder/held/$file"
  removed=$(diff "$folder/patched/$file" "$folder/held/$file" | grep -c '^<' || true)
  added=$(diff "$folder/patched/$file" "$folder/held/$file" | grep -c '^>' || true)
  if [ "$removed" -ne 2 ] || [ "$added" -ne 2 ]; then
    echo "eco_proof: holding $name removed $removed and added $added lines, expected 2 and 2" >&2
    exit 2
  fi
done

# clear: the held copy with the pass flags at 1, the value that they load while the bit is clear
copy_tree "$folder/held" "$folder/clear"
edit_line "$folder/clear" rtl/irc_dither.sv \
  "s/left_residue\[color\] = loop_pass\[color\] ? loop_residue\[color\] : 4'd0;/left_residue[color] = loop_residue[color];/" 1

# pass: the held copy with the pass flags loading 1, the reference of the second job
copy_tree "$folder/held" "$folder/pass"
edit_line "$folder/pass" rtl/irc_dither.sv "s/loop_pass\[color\] <= ~clear1\[color\];/loop_pass[color] <= 1'b1;/" 1

# synthesis with the project's script, as the netlist proofs take it
synthesize() {
  local started=$SECONDS
  mkdir -p "$folder/synth_$1"
  gatesyn tools/synth.tcl -top "$top" -out "$folder/synth_$1/" -sdc "$sdc" -threads "$threads" \
    -stages "$folder/synth_$1/stages" $(for file in $files; do echo "$folder/$1/$file"; done) \
    > "$folder/synth_$1/synth.log" 2>&1 \
    || { tail -40 "$folder/synth_$1/synth.log"; echo "eco_proof: synthesis of $1 failed" >&2; exit 2; }
  local summary
  summary=$(grep -oE '[0-9]+ cells, [0-9]+ of them registers' "$folder/synth_$1/synth.log" || echo "no cell count")
  echo "synthesis of $1: $summary, $((SECONDS - started)) s"
}
synthesize freeze
synthesize held
synthesize clear

# every register of the frozen design keeps its name, fate and polarity, so that each has its
# namesake in the netlists of the jobs
registers() {
  awk -F'\t' '!/^#/ { print $1 "\t" $2 "\t" $3 "\t" $5 }' "$folder/synth_$1/$top.registers.tsv" | sort
}
for copy in clear held; do
  missing=$(comm -23 <(registers freeze) <(registers $copy) | wc -l)
  echo "registers of the frozen design not found alike in $copy: $missing"
  if [ "$missing" -ne 0 ]; then
    comm -23 <(registers freeze) <(registers $copy) | head -20
    echo "eco_proof: the $copy copy renames or drops registers of the frozen design" >&2
    exit 2
  fi
done
comm -13 <(registers freeze) <(registers held) | cut -f1,2,3 | sed 's/^/new in held: /'

# bit_clear: the frozen RTL against the clear netlist
# pass_flag: the pass flags load 1 at every pix_clk edge while the bit is clear
run_job() {
  local started=$SECONDS status=0
  THREADS=$threads SYNTH_STAGES=$folder/synth_$2/stages DESIGN_NAME=$top \
    bash tools/equiv.sh "$folder/synth_$2/$top.v" "$folder/$1" \
    $(for file in $files; do echo "$folder/$3/$file"; done) > "$folder/$1.log" 2>&1 || status=$?
  grep -E 'Verdict|^equivalence' "$folder/$1.log" || tail -5 "$folder/$1.log"
  echo "$1: exit $status, $((SECONDS - started)) s"
  return $status
}
bit_clear=0
pass_flag=0
run_job bit_clear clear freeze || bit_clear=$?
run_job pass_flag held pass || pass_flag=$?

if [ $bit_clear -eq 0 ] && [ $pass_flag -eq 0 ]; then
  echo "eco proof: PASS, BLACK_EN clear is the frozen RTL"
  exit 0
fi
echo "eco proof: FAIL (bit_clear exit $bit_clear, pass_flag exit $pass_flag)"
if [ $bit_clear -eq 1 ] || [ $pass_flag -eq 1 ]; then
  exit 1
fi
exit $(( bit_clear > pass_flag ? bit_clear : pass_flag ))
