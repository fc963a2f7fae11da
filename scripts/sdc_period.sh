#!/bin/sh
# Copy a level's constraints with another func core_clk period
# Usage: sdc_period.sh IN OUT PERIOD
# The constraints set the func period on one line of their own; the copy
# changes that line alone, so every other constraint stays as it is.
set -eu
in=$1
out=$2
period=$3
line='    set core_period 6.6667'
count=$(grep -c -x -F "$line" "$in" || true)
if [ "$count" != 1 ]; then
    echo "FAIL period: $in sets the func core_clk period of 6.6667 ns on $count lines, not on one"
    exit 1
fi
mkdir -p "$(dirname "$out")"
sed "s/^    set core_period 6\.6667\$/    set core_period $period/" "$in" > "$out"
count=$(grep -c -x -F "    set core_period $period" "$out" || true)
if [ "$count" != 1 ]; then
    echo "FAIL period: the copy $out sets the period of $period ns on $count lines, not on one"
    exit 1
fi
echo "PASS period: $out sets the func core_clk period to $period ns"
