# A whole run of the top, whose power already counts the tiles, given as a
# run of the power check alone: the tiles would count twice.
# options: --top-alone
# expect: not a top alone
