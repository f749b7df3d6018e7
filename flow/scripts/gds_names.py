# =============================================================================
# gds_names.py : a level's own cells in its GDS carry the level's name
# =============================================================================
#
# klayout -b -r flow/scripts/gds_names.py -rd gds=FILE -rd design=NAME
#         -rd libraries="KIT.gds BLOCK.gds ..."
#
# The stream writes each via of the DEF as a cell of its own, named as in the
# DEF (VIA45_1_2_58_58 and the like). A hardened block and the level above
# can each have a via of the same name and a different drawing: merged into
# the top's GDS, the two cells became one, so the blocks were no longer drawn
# as in their own GDS and their M4 pads grew to 96 nm (run 31's sign-off:
# 76,799 M4.W.3 and 15,398 M4.S.1 markers inside the partitions). Every cell
# that is neither the design nor one of the libraries' cells (the kit's
# standard cells, and at the top the blocks' own GDS) gets the design's name
# and an underscore in front, in place. Empty cells, the memories without a
# layout, keep their names, so that the level above still finds them. A name
# that would clash stops the script.

import pya

library_cells = set()
for library in libraries.split():
    layout = pya.Layout()
    layout.read(library)
    library_cells.update(cell.name for cell in layout.each_cell())

layout = pya.Layout()
layout.read(gds)
names = {cell.name for cell in layout.each_cell()}
if design not in names:
    raise RuntimeError(f"gds_names: no cell {design} in {gds}")

renamed = 0
for cell in list(layout.each_cell()):
    if cell.name == design or cell.name in library_cells or cell.is_empty():
        continue
    if cell.name.startswith(design + "_"):
        continue
    new_name = f"{design}_{cell.name}"
    if new_name in names:
        raise RuntimeError(f"gds_names: {new_name} exists already in {gds}")
    cell.name = new_name
    renamed += 1

layout.write(gds)
print(f"gds_names: {renamed} cells of {gds} renamed with the prefix {design}_")
