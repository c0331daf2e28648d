import sys

import klayout.db as db

# A 20 x 20 um block whose met1 covers 80% of its boundary, so that the
# clear area of met1 is 20%, under the kit's minimum of 40%.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dense_block")
boundary = layout.layer(235, 4)
met1 = layout.layer(68, 20)
top.shapes(boundary).insert(db.Box(0, 0, 20000, 20000))
top.shapes(met1).insert(db.Box(0, 0, 20000, 16000))
layout.write(sys.argv[1])
