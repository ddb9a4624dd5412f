# ==============================================================================
# seal_ring.py
# Kit seal ring merged into the chip's top cell
# ==============================================================================

# Run in KLayout with the kit's technology, so that the SG13_dev library
# exists:
#   PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
#   klayout -n sg13g2 -zz -r scripts/seal_ring.py \
#       -rd input_file=IN.gds -rd output_file=OUT.gds

import re
import sys

import pya

DIE_AREA  = pya.LayerInfo(189, 4)
EDGE_SEAL = pya.LayerInfo(39, 0)

# The kit recommends 25 um from a pad opening to the seal ring for wire
# bonding (Pad.dR), so every instance keeps that from the ring.
PAD_CLEARANCE = 25.0


def fail(message):
    print("seal_ring: " + message)
    sys.exit(1)


def main():
    layout = pya.Layout()
    layout.read(input_file)
    if len(layout.top_cells()) != 1:
        fail("expected one top cell, found %d" % len(layout.top_cells()))
    top = layout.top_cell()

    # Die from the DEF's DIEAREA
    die_layer = layout.find_layer(DIE_AREA)
    if die_layer is None or top.shapes(die_layer).is_empty():
        fail("no die area (189/4) in " + top.name)
    die = pya.Region(top.shapes(die_layer)).bbox()
    seal_layer = layout.layer(EDGE_SEAL)
    if not top.begin_shapes_rec(seal_layer).at_end():
        fail(top.name + " already holds EdgeSeal shapes")

    # Kit generator, sized so that its boundary is the die
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        fail("the SG13_dev library is missing; run klayout with -n sg13g2 and KLAYOUT_PATH set")
    declaration = library.layout().pcell_declaration("sealring")
    defaults = declaration.params_as_hash(declaration.get_parameters())
    edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
    width = die.width() * layout.dbu - 2 * edge_box
    height = die.height() * layout.dbu - 2 * edge_box
    variant = layout.add_pcell_variant(library, declaration.id(), {"w": "%gu" % height, "l": "%gu" % width})

    # Shapes go straight into the top cell, with no cell of their own
    instance = top.insert(pya.CellInstArray(variant, pya.Trans(die.p1)))
    instance.flatten()
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.cell(index).prune_cell()

    # Every instance lies inside the ring, with the bonding clearance
    seal = pya.Region(top.shapes(seal_layer))
    seal.merge()
    inner = seal.holes()
    if seal.count() != 1 or inner.count() != 1:
        fail("the seal ring is not one closed ring")
    allowed = inner.sized(-int(round(PAD_CLEARANCE / layout.dbu)))
    outside = []
    for child in top.each_inst():
        if not pya.Region(child.bbox()).inside(allowed).count():
            outside.append("%s at %s" % (child.cell.name, child.dbbox()))
    if outside:
        fail("%d instances within %g um of the seal ring: %s"
             % (len(outside), PAD_CLEARANCE, "; ".join(outside[:5])))

    ring_depth = inner.bbox().left - die.left
    nearest = min(min(child.bbox().left - die.left, child.bbox().bottom - die.bottom,
                      die.right - child.bbox().right, die.top - child.bbox().top)
                  for child in top.each_inst())
    print("seal_ring: ring %.2f um deep, nearest instance %.2f um from the die edge"
          % (ring_depth * layout.dbu, nearest * layout.dbu))

    options = pya.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(output_file, options)


main()
