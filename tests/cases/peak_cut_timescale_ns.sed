# The VCD counts in ns.
# edit: RUN_VCD
# expect: counts time in 1 ns, not 1 ps
s/^\$timescale 1 ps \$end/$timescale 1 ns $end/
/^\$enddefinitions/q
