"""Spare forms proved with the kit's Liberty functions, and a wrong form caught."""

import glob
import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))

import spare_forms  # noqa: E402

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7"))


class SpareFormsTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        paths = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_LVT_SS_nldm_*.lib*")))
        if not paths:
            raise RuntimeError(f"no LVT SS Liberty under {PLATFORM}")
        cls.functions = spare_forms.liberty_functions(paths)

    def test_every_form_holds(self):
        for name, form in spare_forms.FORMS.items():
            with self.subTest(form=name):
                self.assertIsNone(spare_forms.prove(form, self.functions))

    def test_unused_inputs_left_on_their_tie_fail(self):
        # an AO22 sits on tie-high in its cluster; as an AND2 its B pair must move to tie-low
        form = ("ab", "a and b", [("y", "ao22", {"A1": "a", "A2": "b", "B1": 1, "B2": 1})])
        self.assertIn("gives 1, not 0", spare_forms.prove(form, self.functions))

    def test_aoi21_needs_its_fourth_input_high(self):
        form = ("abc", "not ((a and b) or c)", [("y", "aoi22", {"A1": "a", "A2": "b", "B1": "c", "B2": 0})])
        self.assertIsNotNone(spare_forms.prove(form, self.functions))

    def test_complement_mux_with_swapped_data_fails(self):
        name = "MUX2 from AOI22 and INV on complements"
        inputs, function, spares = spare_forms.FORMS[name]
        swapped = [(spares[0]), ("y", "aoi22", {"A1": "s", "A2": "p", "B1": "sn", "B2": "q"})]
        self.assertIsNotNone(spare_forms.prove((inputs, function, swapped), self.functions))

    def test_evaluator(self):
        self.assertEqual(spare_forms.evaluate("!((A1 * A2) + (B1 * B2))", {"A1": 1, "A2": 1, "B1": 0, "B2": 0}), 0)
        self.assertEqual(spare_forms.evaluate("(A * !B) + (!A * B)", {"A": 1, "B": 0}), 1)
        self.assertEqual(spare_forms.evaluate("A B'", {"A": 1, "B": 0}), 1)
        with self.assertRaises(ValueError):
            spare_forms.evaluate("(A * B", {"A": 1, "B": 1})


if __name__ == "__main__":
    unittest.main()
