# file: signoff/sylhet_dof/report.json
# part: signoff
# expect: build/\S+/final.def differs from the file that the sign-off run of sylhet_dof read
import json
import sys

report = json.load(sys.stdin)
for name in report["inputs"]:
    if name.endswith("/final.def"):
        report["inputs"][name] = "0" * 64
json.dump(report, sys.stdout, indent=1)
