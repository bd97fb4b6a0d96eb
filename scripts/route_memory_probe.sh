#!/bin/sh
# route_memory_probe.sh DB OUT_DIR STOP_PERCENT [PRELOAD]
# Runs flow/probes/route_memory.tcl on DB, logs the router's progress lines
# (which carry its memory) and the process's resident and swapped memory
# every 10 s, and stops the router once its first pass reaches STOP_PERCENT.
# With PRELOAD, that library is preloaded (another malloc). Exits non-zero
# when the router never reached STOP_PERCENT.
set -u
db=$1; out=$2; stop=$3; preload=${4:-}
mkdir -p "$out"
export FLOW_DIR="$out" THREADS=${THREADS:-8}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
log=$out/route.log; mem=$out/memory.txt
: > "$mem"
if [ -n "$preload" ]; then
    [ -r "$preload" ] || { echo "route_memory_probe: no $preload" >&2; exit 2; }
    env PROBE_DB="$db" LD_PRELOAD="$preload" openroad -no_init -no_splash -exit \
        flow/probes/route_memory.tcl > "$log" 2>&1 &
else
    env PROBE_DB="$db" openroad -no_init -no_splash -exit \
        flow/probes/route_memory.tcl > "$log" 2>&1 &
fi
pid=$!
reached=1
while kill -0 $pid 2>/dev/null; do
    sleep 10
    bin=$(pgrep -P $pid openroad.bin || echo $pid)
    rss=$(awk '/VmRSS/{print $2}' /proc/$bin/status 2>/dev/null)
    swp=$(awk '/VmSwap/{print $2}' /proc/$bin/status 2>/dev/null)
    echo "$(date +%T) rss_kB=${rss:-?} swap_kB=${swp:-?}" >> "$mem"
    if grep -q "Completing ${stop}% with" "$log"; then
        reached=0
        kill $pid $bin 2>/dev/null
        break
    fi
done
wait $pid 2>/dev/null
grep -E 'Completing [0-9]+% with|DRT-0267|cpu time|elapsed' "$log" | head -40
exit $reached
