#!/bin/sh
# stands in for nextpnr: writes router2 iteration lines and heatmaps as the
# case named in CONGESTION_CASE asks; the last two arguments are --log FILE
for last; do :; done
log=$last
case_dir=$(dirname "$0")
prefix=$CONGESTION_PREFIX
: > "$log"
count=${CONGESTION_ITERATIONS_WRITTEN:-3}
i=1
while [ "$i" -le "$count" ]; do
  cp "$case_dir/$CONGESTION_CASE.csv" "${prefix}_congestion_by_net_$i.csv"
  echo "Info:     iter=$i wires=$((1000 * i)) overused=$((100 / i)) overuse=$((120 / i)) archfail=NA" >> "$log"
  i=$((i + 1))
done
[ -n "$CONGESTION_HANG" ] && exec sleep 600
exit 0
