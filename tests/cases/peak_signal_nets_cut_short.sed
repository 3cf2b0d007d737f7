# The DEF ends inside its NETS section.
# edit: DEF
# expect: has no complete NETS section
/^END NETS/,$d
