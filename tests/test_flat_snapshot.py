"""Flat timing takes a routed level's SPEF only with the netlist that it was extracted from."""

import hashlib
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import flat_timing  # noqa: E402


def make_build(folder, digest_of=None):
    """Routed files of both levels; the SPEF record holds the hash of digest_of or the netlist."""
    for level in (flat_timing.TOP, flat_timing.BLOCK):
        os.makedirs(os.path.join(folder, level, "spef"))
        netlist = f"module {level}; endmodule\n"
        for name, text in (("6_eco.v", netlist), ("6_eco.def", "DESIGN ;\n"),
                           (f"spef/{level}_slow.spef", "*SPEF\n"), (f"spef/{level}_fast.spef", "*SPEF\n")):
            with open(os.path.join(folder, level, name), "w") as stream:
                stream.write(text)
        recorded = digest_of if digest_of is not None else netlist
        with open(os.path.join(folder, level, "spef", f"{level}.netlist.sha256"), "w") as stream:
            stream.write(hashlib.sha256(recorded.encode()).hexdigest() + "  6_eco.v\n")
    os.makedirs(os.path.join(folder, flat_timing.BLOCK, "views"))
    for name in ("opa_tile.lef", "opa_tile_slow.lib", "opa_tile_fast.lib"):
        open(os.path.join(folder, flat_timing.BLOCK, "views", name), "w").close()


class SnapshotTest(unittest.TestCase):
    def snapshot(self, top_folder=None, **options):
        with tempfile.TemporaryDirectory() as folder:
            build = os.path.join(folder, "build")
            make_build(build, **options)
            folders = None
            if top_folder:
                os.rename(os.path.join(build, flat_timing.TOP), os.path.join(build, top_folder))
                folders = {flat_timing.TOP: top_folder}
            inputs = os.path.join(folder, "inputs")
            stages = {flat_timing.TOP: "6_eco", flat_timing.BLOCK: "6_eco"}
            missing = flat_timing.snapshot(build, stages, ["slow", "fast"], inputs, folders)
            copied = os.path.exists(os.path.join(inputs, flat_timing.TOP, "spef", f"{flat_timing.TOP}_slow.spef"))
            return missing, copied

    def test_matching_netlist_takes_the_spef(self):
        missing, copied = self.snapshot()
        self.assertEqual(missing, [])
        self.assertTrue(copied)

    def test_eco_folder_is_read_under_the_top_name(self):
        missing, copied = self.snapshot(top_folder="duckweed_opa_eco1")
        self.assertEqual(missing, [])
        self.assertTrue(copied)

    def test_top_missing_from_its_folder_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            build = os.path.join(folder, "build")
            make_build(build)
            stages = {flat_timing.TOP: "6_eco", flat_timing.BLOCK: "6_eco"}
            missing = flat_timing.snapshot(build, stages, ["slow", "fast"], os.path.join(folder, "inputs"),
                                           {flat_timing.TOP: "duckweed_opa_eco1"})
            self.assertTrue(missing)

    def test_other_netlist_fails(self):
        missing, copied = self.snapshot(digest_of="module other; endmodule\n")
        self.assertTrue(missing)
        self.assertIn("extracted from another netlist", missing[0])
        self.assertFalse(copied)


if __name__ == "__main__":
    unittest.main()
