#!/usr/bin/env bash
# Tracker copy with probes

# Arguments: tracker source, module name, output file. The probes bring out
# every flop but source 11's gap age, that gap age, and whether source 11 is
# held, for the pair bench.
set -euo pipefail
sed -e "s/^module frx_top_tracker (/module $2 (\n    output wire [2666:0] probe_state,\n    output wire [15:0]   probe_gap11,\n    output wire          probe_held11,/" \
    -e '/^endmodule/i\
    assign probe_state = {synced, expected, stored, lost, starts, ends, open_flag, discard_flag, release_flag,\
                          abort_pending, abort_first, gap_age & ~({16{1'"'"'b1}} << (11*16)), tick_count,\
                          tick, scan, scan_select, release_select, judge_select, j_synced, j_expected, j_stored, j_lost,\
                          j_starts, j_ends, j_open, j_discard, j_aborting, drain_row, d_release,\
                          d_aborting};\
    assign probe_gap11 = gap_age[11*16 +: 16];\
    assign probe_held11 = synced[11] \& stored[88] \& ~starts[88] \& ~open_flag[11] \& ~discard_flag[11];' \
    "$1" > "$3"
grep -q "^module $2 (" "$3" && grep -q 'assign probe_held11' "$3" \
    || { echo "probe_tracker.sh: $1 has no module frx_top_tracker to copy"; exit 1; }
