# The clock rule's Metal5 wires are drawn at a tenth of their width, so clock nets exceed their wires' limit.
# edit: DEF
# expect: is above the 0\.04 mA of its 0\.02 um Metal5 wire
/^NONDEFAULTRULES/,/^END NONDEFAULTRULES/s/^\( *+ LAYER Metal5 WIDTH\) 200 /\1 20 /
