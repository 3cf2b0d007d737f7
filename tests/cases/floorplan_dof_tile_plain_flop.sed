# One scan flop goes back to its plain twin.
# expect: flop that is no scan flop: .* \(sg13g2_dfrbpq_1\)
0,/ sg13g2_sdfrbpq_1 + PLACED / s// sg13g2_dfrbpq_1 + PLACED /
