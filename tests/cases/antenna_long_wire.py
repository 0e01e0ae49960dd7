import sys

import klayout.db as db

# An inverter whose input pin carries a 300 um Metal1 wire and no diode, about
# twice the ratio of metal to gate area that the kit allows.

kit_gds, out_gds = sys.argv[1:]

kit = db.Layout()
kit.read(kit_gds)
layout = db.Layout()
layout.dbu = kit.dbu
top = layout.create_cell("antenna_case")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(kit.cell("sg13g2_inv_1"))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))

# pin A is Metal1 from (0.310, 1.520) to (0.625, 1.850) um
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(310 - 300000, 1520, 625, 1850))
layout.write(out_gds)
