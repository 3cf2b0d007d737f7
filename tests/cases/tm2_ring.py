# A VDD ring side on TopMetal2, 10 um wide, runs 3 um below the lowest strap.
# expect: FAIL TM2.bR: VDD \(5.000 26.140\) \(3243.000 36.140\) and VSS \(10.080 39.140\) \(3238.560 49.140\) are 3.000 um apart over 3228.480 um
import re
import sys

text = sys.stdin.read()
start = re.compile(r"^    - VDD .*?\+ USE POWER\n", re.M).search(text, text.index("\nSPECIALNETS "))
ring = "      + ROUTED TopMetal2 10000 + SHAPE RING ( 5000 31140 ) ( 3243000 31140 )\n"
sys.stdout.write(text[:start.end()] + ring + text[start.end():].replace("      + ROUTED", "      NEW", 1))
