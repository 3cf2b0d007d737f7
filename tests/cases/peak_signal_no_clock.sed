# Every clock net of the DEF is marked as a signal.
# edit: DEF
# expect: has no clock net
s/+ USE CLOCK/+ USE SIGNAL/
