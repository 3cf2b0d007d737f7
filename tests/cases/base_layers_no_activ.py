# Activ is deleted, and both inputs are the edited copy, so the layers agree while the kit's
# cells are missing their active areas.
# before: edited
# expect: ^base layers not compared: Activ\.drawing \(1/0\) is empty in both files, though every standard cell draws it$
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layout.delete_layer(layout.find_layer(1, 0))
layout.write(sys.argv[2])
