# the sign-off's total 2 mW above its instances and tiles
# expect: top: the instances and 6 tiles give 219.63 mW, the sign-off 221.63 mW
s/^  "power_mw": 219\.63/  "power_mw": 221.63/
