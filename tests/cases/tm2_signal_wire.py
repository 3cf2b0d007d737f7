# A signal wire of the default width runs 100 um on TopMetal2, 3 um below the lowest strap.
# expect: FAIL TM2\.bR: _00001_ \(499\.000 [0-9.]+\) \(601\.000 [0-9.]+\) and VSS \([0-9.]+ [0-9.]+\) \([0-9.]+ [0-9.]+\) are 3\.000 um apart over 102\.000 um
import re
import sys

text = sys.stdin.read()
heights = [int(y) for y in re.findall(r"TopMetal2 10000 \+ SHAPE STRIPE \( \d+ (\d+) \) \( \d+ \1 \)", text)]
y = min(heights) - 5000 - 3000 - 1000
net = "    - _00001_ "
start = text.index(net, text.index("\nNETS "))
end = text.index(" ;\n", start)
wire = f"\n      + ROUTED TopMetal2 ( 500000 {y} ) ( 600000 {y} )"
sys.stdout.write(text[:end] + wire + text[end:])
