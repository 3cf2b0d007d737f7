# The log's dump event lies 1 us after the start on the result line.
# edit: LOG
# expect: the dump event at [0-9]+ ps and the result line's start [0-9]+ ps differ
s/^PEAK EVENT dump 0 /&1/
