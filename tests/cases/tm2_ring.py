# A VDD ring side on TopMetal2, 10 um wide, runs 3 um below the lowest strap.
# expect: FAIL TM2\.bR: VDD \(5\.000 [0-9.]+\) \([0-9.]+ [0-9.]+\) and VSS \([0-9.]+ [0-9.]+\) \([0-9.]+ [0-9.]+\) are 3\.000 um apart
import re
import sys

text = sys.stdin.read()
width = int(re.search(r"^DIEAREA \( 0 0 \) \( (\d+) \d+ \) ;", text, re.M).group(1))
heights = [int(y) for y in re.findall(r"TopMetal2 10000 \+ SHAPE STRIPE \( \d+ (\d+) \) \( \d+ \1 \)", text)]
y = min(heights) - 13000
start = re.compile(r"^    - VDD .*?\+ USE POWER\n", re.M).search(text, text.index("\nSPECIALNETS "))
ring = f"      + ROUTED TopMetal2 10000 + SHAPE RING ( 5000 {y} ) ( {width - 5000} {y} )\n"
sys.stdout.write(text[:start.end()] + ring + text[start.end():].replace("      + ROUTED", "      NEW", 1))
