#!/bin/sh
log=$1
[ -s "$log" ] || { echo "check_log: $log is missing or empty"; exit 1; }
if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)|SDC-002' "$log"; then
    echo "check_log: $log has constraints that match nothing"
    exit 1
fi
exit 0
