# klayout -zz -r scripts/antenna_probe.py -rd gds_out=FILE
# One inverter of the kit whose input is a Metal2 wire of 1,000 um, far above any antenna ratio, so
# that the antenna deck can be seen to report it.
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
layout = pya.Layout()
layout.read(kit)
cell = layout.cell("sg13g2_inv_1")
if cell is None:
    raise RuntimeError("antenna_probe: sg13g2_inv_1 is not in the kit's GDS")
top = layout.create_cell("antenna_probe")
top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(0, 0)))

# via on the input pin (Metal1 0.31 to 0.625 by 1.52 to 1.85 in the cell's LEF), then Metal2 to the west
metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)
top.shapes(via1).insert(pya.DBox(0.375, 1.59, 0.565, 1.78))
top.shapes(metal2).insert(pya.DBox(-1000.0, 1.535, 0.62, 1.835))

# only the cells that the probe uses are written
options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(gds_out, options)
