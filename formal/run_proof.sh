#!/bin/sh
# Usage: formal/run_proof.sh MUTANT UNIT EXPECT [BANK]
# EXPECT is pass, or fail for a mutant that the miter must catch.
set -u

mutant=$1
unit=$2
expect=$3
bank=${4:-4}
dir=build/formal/$mutant

rm -rf "$dir"
mkdir -p "$dir"
cp rtl/$unit.v rtl/clock_gate.v rtl/sync_2ff.v "$dir"/
cp formal/cells.v formal/bank_ram.v formal/miter_$unit.sv "$dir"/
sed "s/@BANK@/$bank/" formal/$unit.sby > "$dir"/proof.sby

# The mutant is the unit's RTL with the patch applied, under its own module name
cp "$dir"/$unit.v "$dir"/${unit}_mutant.v
(cd "$dir" && patch -s ${unit}_mutant.v) < formal/mutant$mutant.patch || exit 1
sed -i "s/^module $unit\b/module ${unit}_mutant/" "$dir"/${unit}_mutant.v

start=$(date +%s)
# A caught mutant must fail in the proof's base case, from reset
task=prove
[ "$expect" = fail ] && task=bmc
(cd "$dir" && timeout 900 sby -f proof.sby $task > sby.log 2>&1)
code=$?
seconds=$(( $(date +%s) - start ))

case $code in
  0) result=pass ;;
  2) result=fail ;;
  4) result=undecided ;;
  124) result=timeout ;;
  *) result=error ;;
esac
echo "proof $mutant ($unit): $result in $seconds s, expected $expect"
grep -h "summary:.*\(failed assertion\|successful proof\|returned\)" "$dir"/sby.log | sed 's/^.*summary: /  /' | awk '!seen[$0]++'

[ "$result" = "$expect" ]
