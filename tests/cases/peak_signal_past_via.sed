# A path goes on past its via.
# edit: DEF
# expect: continues past a via
0,/ Via1_XY ;$/s// Via1_XY ( * * ) ;/
