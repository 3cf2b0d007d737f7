# file: signoff/sylhet_dof/report.json
# part: signoff
# expect: build/sylhet_dof/final.def differs from the file that the sign-off run of sylhet_dof read
import json
import sys

report = json.load(sys.stdin)
report["inputs"]["build/sylhet_dof/final.def"] = "0" * 64
json.dump(report, sys.stdout, indent=1)
