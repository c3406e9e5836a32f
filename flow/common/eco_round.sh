#!/bin/sh
# An ECO round: its log, then the openroad command (after env, for its settings). The router names a
# pin without access point (DRT-1231) only in its log, so a round that stops on one runs once more with
# those pins in ECO_ACCESS_PINS.
log=$1
shift
"$@" -log "$log" flow/common/eco.tcl && exit 0
status=$?
grep -o 'DRT-1231\] Pin [^ ]*' "$log" | sed 's/.* Pin //' | sort -u > "$log.pins"
if [ ! -s "$log.pins" ]; then
    exit $status
fi
echo "eco_round: $(wc -l < "$log.pins") pins without access point in $log, running the round again"
ECO_ACCESS_PINS="$log.pins" "$@" -log "${log%.log}_access.log" flow/common/eco.tcl
