#!/bin/bash
# a timing session's log may hold only the notes that every session of this design gives:
# the kit's timing groups on output pins (1212) and the unrelated periods of clk and pclk (1010)
log=$1
unexpected=$(grep -E -i '^(warning|error)|^\[(warning|error)' "$log" | grep -v -E '^Warning (1212|1010):')
if [ -n "$unexpected" ]; then
  echo "$log: unexpected messages"
  echo "$unexpected" | sort | uniq -c | head -20
  exit 1
fi
