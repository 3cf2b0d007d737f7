# tile: 0
# The first beat of u_tile0 after cycle 7000 loses its tap_blur, so the tile holds the sums of the beat before.
# expect: the top's tile gave
# expect: beats replayed, its end line gives
# expect: BENCH FAIL
7003,${
  /^1 1 1 /{
    s/^1 1 1 /1 1 0 /
    :rest
    n
    b rest
  }
}
