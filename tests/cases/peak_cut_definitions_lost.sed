# A copy of the VCD stops inside its definitions.
# edit: RUN_VCD
# expect: has no \$enddefinitions
/^\$upscope/q
