#!/bin/sh
# Routing clean-up after the last ECO round: BUILD FROM TO ROUNDS, then the openroad command (after
# env, for its settings). Each pass is an ECO round with ECO_ROUTE_ONLY=1 (flow/common/eco.tcl), which
# routes again, round the held wires of the rest, only the nets that the router's report of the pass
# before names, and it runs again on its own result until its report names none, at most ROUNDS times.
# TO is the last pass's database, whatever its report: what is left is for sign-off's routing check.
build=$1
from=$2
to=$3
rounds=$4
shift 4
report=$build/reports/${from}_drc.rpt
pass=1
while :; do
    name=${to}_$pass
    ECO_ROUTE_ONLY=1 ECO_FROM=$from ECO_TO=$name ECO_DRC_REPORT=$report \
        sh flow/common/eco_round.sh $build/logs/$name.log "$@" || exit 1
    report=$build/reports/${name}_drc.rpt
    if [ ! -f "$report" ]; then
        echo "route_clean: FAIL the router wrote no report $report"
        exit 1
    fi
    left=$(grep -c 'violation type:' "$report") || left=0
    echo "route_clean: pass $pass leaves $left violations in $report"
    from=$name
    if [ "$left" -eq 0 ] || [ "$pass" -ge "$rounds" ]; then
        break
    fi
    pass=$((pass + 1))
done
cp "$build/$from.odb" "$build/$to.odb.partial" && mv "$build/$to.odb.partial" "$build/$to.odb"
cp "$build/$from.spef" "$build/$to.spef"
cp "$report" "$build/reports/${to}_drc.rpt"
