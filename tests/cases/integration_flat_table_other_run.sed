# file: doc/generated/flat_timing.rst
# expect: flat_timing.rst is of run X1, the record's flat timing run is X[0-9]+
1s/, run X[0-9]*;/, run X1;/
