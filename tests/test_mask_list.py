"""Mask list of two small GDS files, named by the kit's own layer map."""

import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "mask_list.py")
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7"))
TECH = os.path.join(PLATFORM, "KLayout", "asap7.lyt")

M1, M2, M2_PIN, M2_LABEL, V1, M3, UNNAMED = (19, 0), (20, 0), (20, 251), (20, 2), (21, 0), (30, 0), (31, 0)


def write_layout(path, edit=None):
    """A top with two placements of a tile, one via and its own routing, in 0.25 nm units."""
    layout = db.Layout()
    layout.dbu = 0.00025
    layers = {pair: layout.layer(*pair) for pair in (M1, M2, M2_PIN, M2_LABEL, V1, M3, UNNAMED)}

    tile = layout.create_cell("tile")
    tile.shapes(layers[M1]).insert(db.Box(0, 0, 4000, 288))
    tile.shapes(layers[M2]).insert(db.Box(0, 1000, 4000, 1288))

    via = layout.create_cell("via12")
    for pair in (M1, V1, M2):
        via.shapes(layers[pair]).insert(db.Box(-72, -72, 72, 72))

    top = layout.create_cell("chip")
    top.insert(db.CellInstArray(tile.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(tile.cell_index(), db.Trans(8000, 0)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(6000, 144)))
    top.shapes(layers[M2]).insert(db.Path([db.Point(4000, 144), db.Point(8000, 144)], 288))
    top.shapes(layers[M3]).insert(db.Box(5928, 0, 6072, 3000))
    top.shapes(layers[M2_PIN]).insert(db.Box(0, 2000, 288, 2288))
    top.shapes(layers[M2_LABEL]).insert(db.Text("x_in", db.Trans(144, 2144)))
    top.shapes(layers[UNNAMED]).insert(db.Box(0, 0, 12000, 3000))

    if edit:
        edit(layout, layers)
    layout.write(path)


class MaskList(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        # A missing kit must fail the tests, never skip them.
        if not os.path.isfile(TECH):
            raise RuntimeError(f"no KLayout technology of the kit at {TECH}")

    def run_check(self, edit=None, allow=("M2",), top="chip", tech=TECH, candidate_file="layout"):
        with tempfile.TemporaryDirectory() as folder:
            reference = os.path.join(folder, "reference.gds")
            candidate = os.path.join(folder, "candidate.gds")
            write_layout(reference)
            if candidate_file == "layout":
                write_layout(candidate, edit)
            elif candidate_file == "garbage":
                with open(candidate, "wb") as stream:
                    stream.write(b"not a stream file\n")
            report = os.path.join(folder, "mask_list.txt")
            command = [sys.executable, SCRIPT, "--reference", reference, "--candidate", candidate, "--top", top,
                       "--tech", tech, "--threads", "2", "--report", report]
            for mask in allow:
                command += ["--allow", mask]
            result = subprocess.run(command, capture_output=True, text=True)
            with open(report) as text:
                result.report = text.read()
            result.listed = [line.split(":")[1].split("(")[0].strip()
                             for line in result.report.splitlines() if line.startswith("differs:")]
            return result

    def assertPasses(self, result, listed):
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(result.listed, listed)
        self.assertTrue(result.report.splitlines()[-1].startswith("mask_list: PASS"), result.report)

    def assertFails(self, result, phrase):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        last = result.report.splitlines()[-1]
        self.assertTrue(last.startswith("mask_list: FAIL"), result.report)
        self.assertIn(phrase, last)

    def test_identical_files_list_nothing(self):
        result = self.run_check()
        self.assertPasses(result, [])
        self.assertEqual(result.report, result.stdout)
        self.assertIn("compared 7 layers: M1 19/0 (M1 drawing), M2 20/0 (M2 drawing), M2 20/2 (M2 label)",
                      result.report)
        self.assertEqual(result.report.splitlines()[-1], "mask_list: PASS, no layer differs")

    def test_added_m2_shape_passes_with_m2_allowed(self):
        result = self.run_check(add_shape(M2, db.Box(0, 2500, 4000, 2788)))
        self.assertPasses(result, ["M2 20/0"])
        self.assertIn("xor 0.0720 um2, shapes +1 -0, instances +0 -0, in chip", result.report)

    def test_added_m2_shape_fails_without_m2_allowed(self):
        result = self.run_check(add_shape(M2, db.Box(0, 2500, 4000, 2788)), allow=("M1", "V1"))
        self.assertEqual(result.listed, ["M2 20/0"])
        self.assertFails(result, "M2 is not allowed")

    def test_shape_moved_in_a_subcell(self):
        def edit(layout, layers):
            shape = next(layout.cell("tile").shapes(layers[M1]).each())
            shape.box = shape.box.moved(0, 36)

        result = self.run_check(edit, allow=("M1",))
        self.assertPasses(result, ["M1 19/0"])
        self.assertIn("shapes +1 -1, instances +0 -0, in tile", result.report)

    def test_moved_instance_marks_its_cell_layers(self):
        def edit(layout, layers):
            for instance in layout.cell("chip").each_inst():
                if instance.cell.name == "via12":
                    instance.transform(db.Trans(db.Vector(0, 144)))

        result = self.run_check(edit, allow=("M1", "M2", "V1"))
        self.assertPasses(result, ["M1 19/0", "M2 20/0", "V1 21/0"])
        self.assertIn("instances +1 -1, in chip", result.report)

    def test_moved_tile_fails_on_its_other_mask(self):
        def edit(layout, layers):
            for instance in layout.cell("chip").each_inst():
                if instance.cell.name == "tile" and instance.trans.disp.x == 8000:
                    instance.transform(db.Trans(db.Vector(0, 144)))

        result = self.run_check(edit)
        self.assertEqual(result.listed, ["M1 19/0", "M2 20/0"])
        self.assertFails(result, "M1 is not allowed")

    def test_renamed_cell_with_equal_content_lists_nothing(self):
        self.assertPasses(self.run_check(lambda layout, layers: layout.rename_cell(
            layout.cell("via12").cell_index(), "via12_1")), [])

    def test_pin_and_label_belong_to_their_mask(self):
        def edit(layout, layers):
            shapes = layout.cell("chip").shapes(layers[M2_LABEL])
            shapes.replace(next(shapes.each()), db.Text("x_out", db.Trans(144, 2144)))
            layout.cell("chip").shapes(layers[M2_PIN]).insert(db.Box(0, 2400, 288, 2688))

        result = self.run_check(edit)
        self.assertPasses(result, ["M2 20/2", "M2 20/251"])

    def test_unnamed_layer_that_differs_fails(self):
        result = self.run_check(add_shape(UNNAMED, db.Box(0, 4000, 100, 4100)), allow=("M2",))
        self.assertEqual(result.listed, ["unnamed 31/0"])
        self.assertFails(result, "31/0 has no name in the kit's map")

    def test_shapes_outside_the_top_are_ignored(self):
        self.assertPasses(self.run_check(lambda layout, layers: layout.create_cell("spare").shapes(
            layers[M3]).insert(db.Box(0, 0, 100, 100))), [])

    def test_missing_file_fails(self):
        self.assertFails(self.run_check(candidate_file="missing"), "candidate.gds does not exist")

    def test_unreadable_file_fails(self):
        self.assertFails(self.run_check(candidate_file="garbage"), "cannot compare")

    def test_missing_top_cell_fails(self):
        self.assertFails(self.run_check(top="duckweed_opa"), "has no cell duckweed_opa")

    def test_unreadable_layer_map_fails(self):
        with tempfile.NamedTemporaryFile("w", suffix=".lyt") as broken:
            broken.write("<technology><name>")
            broken.flush()
            self.assertFails(self.run_check(tech=broken.name), "cannot read the kit's layer map")

    def test_allowed_mask_outside_the_kit_fails(self):
        self.assertFails(self.run_check(allow=("M22",)), "M22 is no mask in the kit's map")


def add_shape(pair, box):
    def edit(layout, layers):
        layout.cell("chip").shapes(layers[pair]).insert(box)
    return edit


if __name__ == "__main__":
    unittest.main()
