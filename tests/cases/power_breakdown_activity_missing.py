# the top's activity file missing
# expect: activity/activity.tcl missing
import os
import sys

os.remove(os.path.join(sys.argv[1], "top", "activity"))
