# nc_core GDS merge test

import os
import sys
import tempfile

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gds_merge  # noqa: E402

DBU = 0.00025
M5 = pya.LayerInfo(50, 0)
V5 = pya.LayerInfo(55, 0)
M6 = pya.LayerInfo(60, 0)


def via_cell(layout, half_height):
    via = layout.create_cell("VIA_VIA56_3_2_66_58")
    via.shapes(layout.layer(M5)).insert(pya.Box(-240, -372, 240, 372))
    via.shapes(layout.layer(V5)).insert(pya.Box(-164, -64, -68, 64))
    via.shapes(layout.layer(M6)).insert(pya.Box(-208, -half_height, 208, half_height))
    return via


def write_block(path):
    layout = pya.Layout()
    layout.dbu = DBU
    block = layout.create_cell("nc_cluster")
    via = via_cell(layout, 408)
    block.shapes(layout.layer(M6)).insert(pya.Box(0, -700, 40000, 452))
    block.insert(pya.CellInstArray(via.cell_index(), pya.Trans(2000, 0)))
    layout.write(path)


def top_layout():
    # Stand in for the top's DEF, with its own via and an empty block cell
    layout = pya.Layout()
    layout.dbu = DBU
    top = layout.create_cell("nc_core")
    via = via_cell(layout, 492)
    block = layout.create_cell("nc_cluster")
    top.insert(pya.CellInstArray(via.cell_index(), pya.Trans(-4000, 0)))
    top.insert(pya.CellInstArray(block.cell_index(), pya.Trans(0, 8000)))
    return layout


def block_errors(layout, block_path):
    with tempfile.TemporaryDirectory() as folder:
        written = os.path.join(folder, "top.gds")
        layout.write(written)
        return gds_merge.check(written, [block_path])


# A block and its top each define a via cell of one name with other M6 enclosures, as the
# cluster's and the top's grids do. A plain read must be caught and the merge must pass.
def main():
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        block_path = os.path.join(folder, "nc_cluster.gds")
        write_block(block_path)

        # Read the block as the flow's merge does
        print("gds merge test: plain read of the block, must fail", flush=True)
        plain = top_layout()
        plain.read(block_path)
        if block_errors(plain, block_path) == 0:
            print("gds merge test FAIL: the plain read was not caught")
            failed += 1

        # Merge the block with the project's script
        print("gds merge test: project merge, must pass", flush=True)
        merged = top_layout()
        source, errors = gds_merge.merge_stream(merged, block_path)
        if errors or block_errors(merged, block_path) != 0:
            print("gds merge test FAIL: the merged block differs from its own GDS")
            failed += 1
        names = sorted(cell.name for cell in merged.each_cell())
        if "VIA_VIA56_3_2_66_58_nc_cluster" not in names:
            print("gds merge test FAIL: the block's via was not kept apart, cells {}".format(names))
            failed += 1
        top_via = merged.cell("VIA_VIA56_3_2_66_58")
        if top_via.dbbox().height() != 2 * 492 * DBU:
            print("gds merge test FAIL: the top's own via changed")
            failed += 1

    print("gds merge test {}".format("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
