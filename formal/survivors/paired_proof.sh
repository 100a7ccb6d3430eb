#!/bin/bash
# usage: paired_proof.sh TOP "SOURCES" "MUTANT SOURCES" UNPAIRED WORK BUDGET proved|refuted
# exits 0 only on the expected verdict, so a time-out, a crash or an
# undecided search fails either way
set -u

top=$1
sources=$2
mutant_sources=$3
unpaired=$4
work=$5
budget=$6
expect=$7

mkdir -p "$work"
rm -f "$work/pair.aig" "$work/pair.log" "$work/pdr.log"

# Every register and named net of the mutant is paired with the one of the
# same name in the design, except those listed in UNPAIRED. The mutant reads
# the design's value at each pair, and each pair is asserted equal, so a
# proof of all assertions from the start shows that the two never part at any
# pair, the ports included.
timeout "$budget" yosys -q -l "$work/pair.log" -p "
  read_slang $sources --top $top
  hierarchy -top $top
  proc; flatten; memory_map; opt_clean
  rename $top design
  design -stash design
  read_slang $mutant_sources --top $top
  hierarchy -top $top
  proc; flatten; memory_map; opt_clean
  rename $top mutant
  design -stash mutant
  design -copy-from design -as design design
  design -copy-from mutant -as mutant mutant
  equiv_make -blacklist $unpaired design mutant pairs
  hierarchy -top pairs
  equiv_miter -assert pair pairs
  hierarchy -top pair
  equiv_remove -gold
  delete -port o:*
  flatten; opt -fast
  techmap; opt -fast
  dffunmap
  abc -g AND
  opt_clean
  setundef -undriven -zero
  setundef -init -zero
  write_aiger -zinit $work/pair.aig
" > /dev/null 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -s "$work/pair.aig" ]; then
  echo "paired_proof: $top: the pair was not built (exit $status), see $work/pair.log"
  exit 1
fi

# both start from zeros, the same state
start=$(date +%s)
timeout $((budget + 60)) yosys-abc -c "read_aiger $work/pair.aig; orpos; strash; pdr -T $budget" \
  > "$work/pdr.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

verdict=undecided
grep -q "Property proved" "$work/pdr.log" && verdict=proved
grep -q "was asserted in frame" "$work/pdr.log" && verdict=refuted
frame=$(grep -o "asserted in frame [0-9]*" "$work/pdr.log" | grep -o "[0-9]*$")

echo "paired_proof: $top: $verdict${frame:+ in frame $frame} after $seconds s (exit $status)"
if [ "$verdict" != "$expect" ]; then
  echo "paired_proof: FAIL, expected $expect"
  exit 1
fi
echo "paired_proof: PASS, $expect as expected"
