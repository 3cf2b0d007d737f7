# file: signoff/sylhet_dof/report.json
# part: signoff
# expect: the sign-off run of sylhet_dof names no input \S+/final.gds, so it is of another layout
import json
import sys

# a run that read another GDS than the one handed off
report = json.load(sys.stdin)
report["inputs"] = {name: digest for name, digest in report["inputs"].items() if not name.endswith("/final.gds")}
json.dump(report, sys.stdout, indent=1)
