# The lowest VSS strap is moved up to 3 um below the VDD strap above it, pin shape and all.
# expect: FAIL TM2.bR: VSS \(10.080 63.940\) \(3238.560 73.940\) and VDD \(10.080 76.940\) \(3238.560 86.940\) are 3.000 um apart
# expect: smallest spacing 3.000 um
import re
import sys

text = sys.stdin.read()
straps = re.findall(r"NEW TopMetal2 10000 \+ SHAPE STRIPE \( 10080 (\d+) \) \( 3238560 \1 \)", text)
lowest = min(map(int, straps))
above = min(y for y in map(int, straps) if y > lowest)
moved = above - 10000 - 3000
old = f"NEW TopMetal2 10000 + SHAPE STRIPE ( 10080 {lowest} ) ( 3238560 {lowest} )"
if text.count(old) != 1:
    sys.exit(f"{text.count(old)} straps at y = {lowest}")
text = text.replace(old, old.replace(str(lowest), str(moved)))

pin = re.search(r"^    - VSS \+ NET VSS .*?\+ FIXED \( (\d+) (\d+) \) N ;", text, re.M | re.S)
offset = lowest - int(pin.group(2))
shape = f"( -1614240 {offset - 5000} ) ( 1614240 {offset + 5000} )"
body = pin.group(0)
if body.count(shape) != 1:
    sys.exit(f"no VSS pin shape at y = {lowest}")
shift = moved - lowest
body = body.replace(shape, f"( -1614240 {offset - 5000 + shift} ) ( 1614240 {offset + 5000 + shift} )")
sys.stdout.write(text[:pin.start()] + body + text[pin.end():])
