# The lowest VSS strap is moved up to 3 um below the VDD strap above it, pin shape and all.
# expect: FAIL TM2\.bR: VSS \([0-9.]+ [0-9.]+\) \([0-9.]+ [0-9.]+\) and VDD \([0-9.]+ [0-9.]+\) \([0-9.]+ [0-9.]+\) are 3\.000 um apart
# expect: smallest spacing 3.000 um
import re
import sys

text = sys.stdin.read()
straps = re.findall(r"NEW TopMetal2 10000 \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) \2 \)", text)
if not straps:
    sys.exit("no TopMetal2 straps of 10 um")
x0, x1 = straps[0][0], straps[0][2]
heights = sorted({int(y) for start, y, end in straps if (start, end) == (x0, x1)})
lowest, above = heights[0], heights[1]
moved = above - 10000 - 3000
old = f"NEW TopMetal2 10000 + SHAPE STRIPE ( {x0} {lowest} ) ( {x1} {lowest} )"
if text.count(old) != 1:
    sys.exit(f"{text.count(old)} straps at y = {lowest}")
text = text.replace(old, old.replace(f" {lowest} ", f" {moved} "))

pin = re.search(r"^    - VSS \+ NET VSS .*?\+ FIXED \( (\d+) (\d+) \) N ;", text, re.M | re.S)
offset = lowest - int(pin.group(2))
half = (int(x1) - int(x0)) // 2
shape = f"( -{half} {offset - 5000} ) ( {half} {offset + 5000} )"
body = pin.group(0)
if body.count(shape) != 1:
    sys.exit(f"no VSS pin shape at y = {lowest}")
shift = moved - lowest
body = body.replace(shape, f"( -{half} {offset - 5000 + shift} ) ( {half} {offset + 5000 + shift} )")
sys.stdout.write(text[:pin.start()] + body + text[pin.end():])
