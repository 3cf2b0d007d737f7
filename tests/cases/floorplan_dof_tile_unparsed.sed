# A component carries an attribute that the check does not know.
# expect: unparsed component: - \S+ sg13g2_\S+ \+ MYSTERY
0,/^    - \([^ ]*\) \(sg13g2_[^ ]*\) + / s//    - \1 \2 + MYSTERY 1 + /
