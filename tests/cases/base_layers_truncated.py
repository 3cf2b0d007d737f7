# The file is cut off halfway, as by a full disk.
# expect: ^base layers not compared: cannot read .*
import sys

data = open(sys.argv[1], "rb").read()
open(sys.argv[2], "wb").write(data[:len(data) // 2])
