#!/bin/sh
# Route gate on router violations and an unrouted net

cd "$(dirname "$0")/../../.."
case=tests/cases/route_gate_violation
work=build/checks/cases/route_gate_violation
source=${BUILD:-build}/adapt
name=route_gate_violation
folder=$work/$name
rm -rf $work
mkdir -p $folder/reports

for file in final.def reports/final.route reports/final.drc; do
  if [ ! -f $source/$file ]; then
    echo "route_gate_violation: FAIL, no $source/$file"
    exit 1
  fi
done

# Raise the router's count to 3 and take out the routing of one net
cp $source/reports/final.drc $folder/reports/final.drc
sed 's/^router_violations .*/router_violations 3/' $source/reports/final.route > $folder/reports/final.route
if ! grep -q '^router_violations 3$' $folder/reports/final.route; then
  echo "route_gate_violation: FAIL, no router_violations line in $source/reports/final.route to change"
  exit 1
fi
python3 $case/drop_routing.py $source/final.def $folder/final.def > $work/drop.log || { cat $work/drop.log; exit 1; }
cat $work/drop.log
net=$(sed -n 's/^drop_routing: took out the routing of net //p' $work/drop.log)

# Expect the gate to fail on both with an empty pending list
: > $work/pending_empty
status=0
PENDING=$work/pending_empty scripts/check_route $name $folder > $work/unlisted.log 2>&1 || status=$?
cat $work/unlisted.log
if [ "$status" -eq 1 ] \
  && grep -q "^check_route $name: router violations 3, which .* does not list under flow_route_drc_$name$" $work/unlisted.log \
  && grep -q -F "check_route $name:   unrouted $net (" $work/unlisted.log \
  && grep -q "^check_route $name: unrouted nets 1, which .* does not list under flow_unrouted_$name$" $work/unlisted.log; then
  echo "route_gate_violation: the gate failed on 3 router violations and the unrouted net $net"
else
  echo "route_gate_violation: FAIL, the gate did not fail on both the router violations and the unrouted net $net"
  exit 1
fi

# Expect it to fail on a report without the count
cp $folder/reports/final.route $work/final.route.kept
grep -v '^router_violations' $work/final.route.kept > $folder/reports/final.route
status=0
PENDING=$work/pending_empty scripts/check_route $name $folder > $work/no_count.log 2>&1 || status=$?
cat $work/no_count.log
cp $work/final.route.kept $folder/reports/final.route
if [ "$status" -eq 1 ] && grep -q "^check_route $name: cannot read the router violations: no router_violations line" $work/no_count.log; then
  echo "route_gate_violation: the gate failed on a route report without the count"
else
  echo "route_gate_violation: FAIL, the gate passed a route report without the count"
  exit 1
fi

# Expect it to pass once the pending list holds both rows
printf 'flow_route_drc_%s  3 router violations written into the case\nflow_unrouted_%s  net %s without routing\n' \
  $name $name "$net" > $work/pending_listed
status=0
PENDING=$work/pending_listed scripts/check_route $name $folder > $work/listed.log 2>&1 || status=$?
cat $work/listed.log
if [ "$status" -eq 0 ] && grep -q "^CHECK ROUTE $name: PASS, router violations 3, unrouted nets 1$" $work/listed.log; then
  echo "route_gate_violation: PASS, the gate failed on both findings and passed them once pending listed them"
else
  echo "route_gate_violation: FAIL, the gate did not pass the findings that the pending list holds"
  exit 1
fi
