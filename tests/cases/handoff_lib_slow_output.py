# file: sylhet_dof_slow.lib
# part: parent
# expect: slow: m_axis_tdata slack_max through the view is -[0-9.]+ ps off flat timing
import re
import sys

# every clock-to-output delay of m_axis_tdata 50 ps longer
def later(match):
    return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + 0.05:.5f}", match.group(0))

pins = re.compile(r'pin\("m_axis_tdata\[\d+\]"\) \{.*?\n    \}\n', re.S)
tables = re.compile(r"cell_(?:rise|fall)\(\w+\) \{\s*values\(.*?\);", re.S)
sys.stdout.write(pins.sub(lambda pin: tables.sub(later, pin.group(0)), sys.stdin.read()))
