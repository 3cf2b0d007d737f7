# The power table lacks the second window.
# edit: POWER
# expect: has no power for w[0-9]+
3d
