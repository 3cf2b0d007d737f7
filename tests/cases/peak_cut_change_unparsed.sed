# The first initial value is damaged, and the copy of the VCD stops early.
# edit: RUN_VCD
# expect: unparsed change near #[0-9]+: \?
/^\$dumpvars/{n;s/^./?/}
4000000q
