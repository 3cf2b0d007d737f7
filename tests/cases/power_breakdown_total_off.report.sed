# the sign-off's total far above its instances and tiles
# expect: the sign-off 999.50 mW
s/^  "power_mw": [0-9.]*/  "power_mw": 999.5/
