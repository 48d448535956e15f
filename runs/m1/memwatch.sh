#!/bin/bash
# memwatch.sh PID OUT: sample summed RSS (MB) of PID's process tree every 2 s; log max and time series
root=$1; out=$2; max=0
while kill -0 $root 2>/dev/null; do
  pids=$(pstree -p -T $root | grep -o '([0-9]*)' | tr -d '()')
  tot=0; for p in $pids; do r=$(awk '/VmRSS/{print $2}' /proc/$p/status 2>/dev/null); tot=$((tot+${r:-0})); done
  mb=$((tot/1024)); [ $mb -gt $max ] && max=$mb
  top=$(for p in $pids; do echo "$(awk '/VmRSS/{print $2}' /proc/$p/status 2>/dev/null) $(cat /proc/$p/comm 2>/dev/null)"; done | sort -n | tail -1)
  echo "$(date +%T) total=${mb}MB max=${max}MB biggest=$top" >> $out
  sleep 2
done
echo "END max=${max}MB" >> $out
