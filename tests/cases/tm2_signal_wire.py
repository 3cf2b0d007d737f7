# A signal wire of the default width runs 100 um on TopMetal2, 3 um below the lowest strap.
# expect: FAIL TM2.bR: _00001_ \(499.000 34.140\) \(601.000 36.140\) and VSS \(10.080 39.140\) \(3238.560 49.140\) are 3.000 um apart over 102.000 um
import sys

text = sys.stdin.read()
net = "    - _00001_ "
start = text.index(net, text.index("\nNETS "))
end = text.index(" ;\n", start)
wire = "\n      + ROUTED TopMetal2 ( 500000 35140 ) ( 600000 35140 )"
sys.stdout.write(text[:end] + wire + text[end:])
