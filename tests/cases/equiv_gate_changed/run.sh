#!/bin/sh
# Routed top with one gate changed

cd "$(dirname "$0")/../../.."
work=build/checks/cases/equiv_gate_changed
source=${BUILD:-build}/slice/final.v
rm -rf $work
mkdir -p $work/build/slice

# Turn the first two-input AND of the top's netlist into an OR of the same drive and threshold
if [ ! -f $source ]; then
  echo "equiv_gate_changed: FAIL, no routed netlist of the slice at $source"
  exit 1
fi
sed '0,/^ AND2x2_ASAP7_75t_\(L\|R\|SL\) /s// OR2x2_ASAP7_75t_\1 /' $source > $work/build/slice/final.v
changed=$(diff $source $work/build/slice/final.v | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "equiv_gate_changed: FAIL, $changed lines changed in place of one"
  exit 1
fi
echo "equiv_gate_changed: $(diff $source $work/build/slice/final.v | grep '^>' | cut -c3-) in $work/build/slice/final.v"

# Expect the equivalence of the slice to fail on a difference
status=0
make --no-print-directory equiv-slice BUILD=$work/build EQUIV_WORK=$work/equiv > $work/check.log 2>&1 || status=$?
cat $work/check.log
if [ "$status" -ne 0 ] && grep -q '^equiv slice: FAIL, not equivalent (exit 1)' $work/check.log; then
  echo "equiv_gate_changed: PASS, the equivalence of the slice failed on the changed gate"
else
  echo "equiv_gate_changed: FAIL, the equivalence of the slice did not find the changed gate"
  exit 1
fi
