# file: sylhet_dof_fast.lib
# part: liberty
# expect: sylhet_dof_fast.lib: input s_axis_tvalid has no setup arc
# expect: arc clk -> s_axis_tvalid \(setup\) is missing
import sys

text = sys.stdin.read()
pin = text.index('pin("s_axis_tvalid")')
check = text.index("timing_type : setup_rising;", pin)
start = text.rindex("timing()", pin, check)
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
sys.stdout.write(text[:start] + text[end + 1:])
