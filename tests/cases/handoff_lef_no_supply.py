# file: sylhet_dof.lef
# part: layout
# expect: supply pin VDD of the DEF is missing from the LEF
import re
import sys

sys.stdout.write(re.sub(r"\n  PIN VDD\n.*?\n  END VDD\n", "\n", sys.stdin.read(), flags=re.S))
