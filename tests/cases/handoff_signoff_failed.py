# file: signoff/dof_tile/report.json
# part: signoff
# expect: verdict FAIL, so dof_tile is not signed off
import json
import sys

report = json.load(sys.stdin)
report["verdict"] = "FAIL"
json.dump(report, sys.stdout, indent=1)
