# The SPEF holds no net.
# edit: SPEF
# expect: holds no net
/^\*D_NET/d
