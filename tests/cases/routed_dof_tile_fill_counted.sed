# fill cells turned into decaps, which count as cells
s/ sg13g2_fill_8 / sg13g2_decap_8 /
s/ sg13g2_fill_4 / sg13g2_decap_4 /
