# The frame event lost its stripe number.
# edit: LOG
# expect: unparsed event: PEAK EVENT frame
s/^PEAK EVENT frame [0-9]* /PEAK EVENT frame /
