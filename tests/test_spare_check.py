"""Spare check on a small routed block with one cluster, good and broken."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "spare_check.py")

MASTERS = {
    "INVx2_ASAP7_75t_L": (0.216, {"A": "INPUT", "Y": "OUTPUT"}),
    "NAND2x1_ASAP7_75t_L": (0.324, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "NOR2x1_ASAP7_75t_L": (0.324, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "TIELOx1_ASAP7_75t_L": (0.162, {"L": "OUTPUT"}),
    "TIEHIx1_ASAP7_75t_L": (0.162, {"H": "OUTPUT"}),
    "BUFx12_ASAP7_75t_L": (0.756, {"A": "INPUT", "Y": "OUTPUT"}),
    "ICGx1_ASAP7_75t_L": (0.972, {"CLK": "INPUT", "ENA": "INPUT", "SE": "INPUT", "GCLK": "OUTPUT"}),
    "DLLx1_ASAP7_75t_L": (0.81, {"CLK": "INPUT", "D": "INPUT", "Q": "OUTPUT"}),
    "SDFHx1_ASAP7_75t_L": (1.35, {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"}),
    "DFFHQNx1_ASAP7_75t_L": (1.08, {"CLK": "INPUT", "D": "INPUT", "QN": "OUTPUT"}),
}


def lef_text():
    text = "VERSION 5.8 ;\n"
    for name, (width, pins) in MASTERS.items():
        text += f"MACRO {name}\n  CLASS CORE ;\n  SIZE {width} BY 0.27 ;\n"
        for pin, direction in pins.items():
            text += f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n  END {pin}\n"
        text += "  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n  END VDD\n"
        text += f"END {name}\n"
    return text


SETTINGS = """set spare_cluster {
    inv INVx2 1
    nand2 NAND2x1 1
    nor2 NOR2x1 1
}
set spare_tie_high {nor2}
set spare_flop SDFHx1
set spare_control {ctrl_*}
set spare_reach {control 5.0 other 10.0}
set spare_margin 1.0
set spare_min_clusters 1
set spare_min_flops {clk 1}
"""

# a macro 30 um wide and 13 um high, so that two of them leave a channel of
# 0.54 um, with the cluster's lower row in it
BLOCK_LEF = """MACRO BLOCK_A
  CLASS BLOCK ;
  SIZE 30 BY 13 ;
END BLOCK_A
"""

STAGE_REPORT = "spare_c00 3.000 3.000 normal 6 clk\n"


def layout(components=None, nets=None, drop=(), far_register=False):
    """A register, a control register, a clock tree buffer, a lockup latch and
    one cluster; edits replace or add components and nets by name."""
    parts = {
        "reg_0": ("SDFHx1_ASAP7_75t_L", 1000, 1000),
        "ctrl_0": ("SDFHx1_ASAP7_75t_L", 5000, 1000),
        "clkbuf_0": ("BUFx12_ASAP7_75t_L", 1000, 2000),
        "lockup_0": ("DLLx1_ASAP7_75t_L", 6000, 2000),
        "logic_0": ("NAND2x1_ASAP7_75t_L", 2000, 4000),
        "spare_c00_tielo": ("TIELOx1_ASAP7_75t_L", 3000, 3000),
        "spare_c00_tiehi": ("TIEHIx1_ASAP7_75t_L", 3200, 3000),
        "spare_c00_inv_0": ("INVx2_ASAP7_75t_L", 3400, 3000),
        "spare_c00_nand2_0": ("NAND2x1_ASAP7_75t_L", 3600, 3000),
        "spare_c00_nor2_0": ("NOR2x1_ASAP7_75t_L", 4000, 3000),
        "spare_c00_flop_clk": ("SDFHx1_ASAP7_75t_L", 3000, 3270),
    }
    if far_register:
        parts["reg_far"] = ("SDFHx1_ASAP7_75t_L", 40000, 40000)
    connections = {
        "clk": "( PIN clk ) ( clkbuf_0 A ) ( lockup_0 CLK )",
        "clk_leaf": "( clkbuf_0 Y ) ( reg_0 CLK ) ( ctrl_0 CLK ) ( spare_c00_flop_clk CLK )",
        "scan_en": "( PIN scan_en ) ( reg_0 SE ) ( ctrl_0 SE ) ( spare_c00_flop_clk SE )",
        "scan_in[0]": "( PIN scan_in[0] ) ( reg_0 SI )",
        "link_0": "( reg_0 QN ) ( ctrl_0 SI )",
        "link_1": "( ctrl_0 QN ) ( spare_c00_flop_clk SI ) ( logic_0 B )",
        "link_2": "( spare_c00_flop_clk QN ) ( lockup_0 D )",
        "scan_out[0]": "( PIN scan_out[0] ) ( lockup_0 Q )",
        "d_in": "( PIN d_in ) ( logic_0 A )",
        "d_out": "( PIN d_out ) ( logic_0 Y ) ( reg_0 D ) ( ctrl_0 D )",
        "spare_c00_lo": "( spare_c00_tielo L ) ( spare_c00_inv_0 A ) ( spare_c00_nand2_0 A ) "
                        "( spare_c00_nand2_0 B ) ( spare_c00_flop_clk D )",
        "spare_c00_hi": "( spare_c00_tiehi H ) ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B )",
    }
    if far_register:
        connections["clk_leaf"] += " ( reg_far CLK )"
        connections["d_out"] += " ( reg_far D )"
    parts.update(components or {})
    connections.update(nets or {})
    for name in drop:
        parts.pop(name, None)
        for net, pins in connections.items():
            connections[net] = " ".join(pin for pin in pins.replace(") (", ")|(").split("|")
                                        if not pin.startswith(f"( {name} "))
    ports = {"clk": "INPUT", "scan_en": "INPUT", "scan_in[0]": "INPUT", "scan_out[0]": "OUTPUT",
             "d_in": "INPUT", "d_out": "OUTPUT"}
    text = "VERSION 5.8 ;\nDESIGN block ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 50000 50000 ) ;\n"
    text += f"COMPONENTS {len(parts)} ;\n"
    text += "".join(f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n" for name, (master, x, y) in parts.items())
    text += f"END COMPONENTS\nPINS {len(ports)} ;\n"
    text += "".join(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;\n"
                    for name, direction in ports.items())
    text += f"END PINS\nNETS {len(connections)} ;\n"
    text += "".join(f"    - {name} {pins} + USE SIGNAL ;\n" for name, pins in connections.items())
    return text + "END NETS\nEND DESIGN\n"


SPARE_LO = ("( spare_c00_tielo L ) ( spare_c00_inv_0 A ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) "
            "( spare_c00_flop_clk D )")

# a second spare inverter, so that the cluster holds seven cells
STAGE_REPORT_FIXED = "spare_c00 3.000 3.000 normal 7 clk\n"

USED = """# spares taken by the fix
spare_c00_inv_0 A d_in
spare_c00_inv_0 Y fix_0
"""

# the flop now holds logic_0's output and drives its A input, and the NAND2
# keeps its B input on the tie
USED_FLOP_AND_NAND2 = USED + """spare_c00_nand2_0 A link_2
spare_c00_nand2_0 B spare_c00_lo
spare_c00_nand2_0 Y fix_1
spare_c00_flop_clk CLK clk_leaf
spare_c00_flop_clk D d_out
spare_c00_flop_clk SE scan_en
spare_c00_flop_clk SI link_1
spare_c00_flop_clk QN link_2
"""


def fixed_layout(fixed=True, inverter_at=(4400, 3000), flop_and_nand2=False):
    """The cluster with a second spare inverter; the fix drives logic_0's B
    input from d_in through spare_c00_inv_0, and can also take the NAND2
    and the flop."""
    nets = {"spare_c00_lo": SPARE_LO + " ( spare_c00_inv_1 A )"}
    if fixed:
        nets.update({"spare_c00_lo": SPARE_LO.replace("( spare_c00_inv_0 A ) ", "") + " ( spare_c00_inv_1 A )",
                     "d_in": "( PIN d_in ) ( logic_0 A ) ( spare_c00_inv_0 A )",
                     "link_1": "( ctrl_0 QN ) ( spare_c00_flop_clk SI )",
                     "fix_0": "( spare_c00_inv_0 Y ) ( logic_0 B )"})
    if flop_and_nand2:
        nets.update({"spare_c00_lo": "( spare_c00_tielo L ) ( spare_c00_nand2_0 B ) ( spare_c00_inv_1 A )",
                     "d_in": "( PIN d_in ) ( spare_c00_inv_0 A )",
                     "d_out": "( PIN d_out ) ( logic_0 Y ) ( reg_0 D ) ( spare_c00_flop_clk D )",
                     "link_2": "( spare_c00_flop_clk QN ) ( lockup_0 D ) ( logic_0 A ) ( spare_c00_nand2_0 A )",
                     "fix_1": "( spare_c00_nand2_0 Y ) ( ctrl_0 D )"})
    return layout(components={"spare_c00_inv_1": ("INVx2_ASAP7_75t_L", *inverter_at)}, nets=nets)


class SpareCheckTest(unittest.TestCase):
    def run_check(self, text, settings=SETTINGS, stage_report=STAGE_REPORT, lef_extra="", used=None,
                  base_settings=None):
        with tempfile.TemporaryDirectory() as folder:
            paths = {name: os.path.join(folder, name) for name in ("cells.lef", "block.def", "spares.txt")}
            open(paths["cells.lef"], "w").write(lef_text() + lef_extra)
            open(paths["block.def"], "w").write(text)
            open(paths["spares.txt"], "w").write(stage_report)
            open(os.path.join(folder, "settings.tcl"), "w").write(settings)
            options = []
            if used is not None:
                options += ["--used", os.path.join(folder, "spares_used.txt")]
                open(options[-1], "w").write(used)
            if base_settings is not None:
                options += ["--base-settings", os.path.join(folder, "base")]
                os.mkdir(options[-1])
                open(os.path.join(options[-1], "settings.tcl"), "w").write(base_settings)
            result = subprocess.run(
                [sys.executable, SCRIPT, "--def", paths["block.def"], "--lef", paths["cells.lef"],
                 "--settings", folder, "--stage-report", paths["spares.txt"],
                 "--report", os.path.join(folder, "report.txt")] + options,
                capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def assert_fails(self, text, *fragments, **options):
        status, output = self.run_check(text, **options)
        self.assertEqual(status, 1, output)
        for fragment in fragments:
            self.assertIn(fragment, output)

    def test_good_cluster_passes(self):
        status, output = self.run_check(layout())
        self.assertEqual(status, 0, output)
        self.assertIn("PASS reach nand2 control", output)

    def test_missing_spare_fails(self):
        self.assert_fails(layout(drop=["spare_c00_nand2_0"]), "FAIL count nand2", "FAIL clusters")

    def test_spare_output_in_use_fails(self):
        self.assert_fails(layout(nets={"d_out": "( PIN d_out ) ( spare_c00_inv_0 Y ) ( reg_0 D ) ( ctrl_0 D )",
                                       "link_1": "( ctrl_0 QN ) ( spare_c00_flop_clk SI )"}, drop=["logic_0"]),
                          "spare output stays open")

    def test_tie_driving_logic_fails(self):
        self.assert_fails(layout(nets={"d_out": "( PIN d_out ) ( logic_0 Y ) ( ctrl_0 D )",
                                       "spare_c00_lo": "( spare_c00_tielo L ) ( spare_c00_inv_0 A ) "
                                       "( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) "
                                       "( spare_c00_flop_clk D ) ( reg_0 D )"}),
                          "which are no spares")

    def test_input_on_wrong_tie_fails(self):
        self.assert_fails(layout(nets={"spare_c00_hi": "( spare_c00_tiehi H ) ( spare_c00_nor2_0 A )",
                                       "spare_c00_lo": "( spare_c00_tielo L ) ( spare_c00_inv_0 A ) "
                                       "( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) "
                                       "( spare_c00_flop_clk D ) ( spare_c00_nor2_0 B )"}),
                          "spare_c00_nor2_0/B is on the tielo net")

    def test_input_on_logic_fails(self):
        self.assert_fails(layout(nets={"spare_c00_hi": "( spare_c00_tiehi H ) ( spare_c00_nor2_0 A )",
                                       "d_in": "( PIN d_in ) ( logic_0 A ) ( spare_c00_nor2_0 B )"}),
                          "spare_c00_nor2_0/B is on d_in, not on a spare tie")

    def test_flop_on_clock_port_fails(self):
        self.assert_fails(layout(nets={"clk": "( PIN clk ) ( clkbuf_0 A ) ( lockup_0 CLK ) ( spare_c00_flop_clk CLK )",
                                       "clk_leaf": "( clkbuf_0 Y ) ( reg_0 CLK ) ( ctrl_0 CLK )"}),
                          "which no tree buffer drives")

    def test_gated_flop_fails(self):
        self.assert_fails(layout(components={"gate_0": ("ICGx1_ASAP7_75t_L", 2000, 2000),
                                             "clkbuf_1": ("BUFx12_ASAP7_75t_L", 2500, 2500)},
                                 nets={"clk_leaf": "( clkbuf_0 Y ) ( reg_0 CLK ) ( ctrl_0 CLK ) ( gate_0 CLK )",
                                       "gated": "( gate_0 GCLK ) ( clkbuf_1 A )",
                                       "gated_leaf": "( clkbuf_1 Y ) ( spare_c00_flop_clk CLK )",
                                       "d_in": "( PIN d_in ) ( logic_0 A ) ( gate_0 ENA )"}),
                          "not on an ungated leaf")

    def test_scan_enable_elsewhere_fails(self):
        self.assert_fails(layout(nets={"scan_en": "( PIN scan_en ) ( reg_0 SE ) ( ctrl_0 SE )",
                                       "spare_c00_lo": "( spare_c00_tielo L ) ( spare_c00_inv_0 A ) "
                                       "( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_flop_clk D ) "
                                       "( spare_c00_flop_clk SE )"}),
                          "not from scan_en")

    def test_flop_output_in_use_fails(self):
        self.assert_fails(layout(nets={"link_2": "( spare_c00_flop_clk QN ) ( lockup_0 D ) ( logic_0 A )",
                                       "d_in": "( PIN d_in )"}),
                          "also drives logic_0/A")

    def test_flop_out_of_chain_fails(self):
        self.assert_fails(layout(nets={"link_1": "( ctrl_0 QN ) ( lockup_0 D ) ( logic_0 B )",
                                       "link_2": "( spare_c00_flop_clk QN )",
                                       "spare_c00_lo": "( spare_c00_tielo L ) ( spare_c00_inv_0 A ) "
                                       "( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_flop_clk D ) "
                                       "( spare_c00_flop_clk SI )"}),
                          "feeds 0 chain elements", "not from a chain flop")

    def test_plain_flop_fails(self):
        self.assert_fails(layout(components={"spare_c00_flop_clk": ("DFFHQNx1_ASAP7_75t_L", 3000, 3270)}),
                          "not a scan flop")

    def test_far_register_fails(self):
        self.assert_fails(layout(far_register=True), "FAIL reach inv other", "at reg_far")

    def test_unparsed_stage_report_fails(self):
        self.assert_fails(layout(), "unparsed line", stage_report="spare_c00 3.000 3.000 6 clk\n")

    def test_capacity_shortfall_fails(self):
        settings = SETTINGS + "set spare_capacity {\n    {ctrl_*} 5.0 {nand2 2 inv 1}\n}\n"
        self.assert_fails(layout(), "FAIL capacity ctrl_* nand2: 1 within 5.0 um", settings=settings)

    def test_capacity_met_passes(self):
        settings = SETTINGS + "set spare_capacity {\n    {ctrl_*} 5.0 {nand2 1 inv 1}\n}\n"
        status, output = self.run_check(layout(), settings=settings)
        self.assertEqual(status, 0, output)

    def test_spare_in_channel_fails(self):
        macros = {"block_a": ("BLOCK_A", 0, -10000), "block_b": ("BLOCK_A", 0, 3540)}
        self.assert_fails(layout(components=macros), "spares in a channel",
                          settings=SETTINGS + "set channel_max 10.0\n", lef_extra=BLOCK_LEF)

    def test_unfed_register_far_away_passes(self):
        status, output = self.run_check(layout(far_register=True,
                                               nets={"d_out": "( PIN d_out ) ( logic_0 Y ) ( reg_0 D ) ( ctrl_0 D )",
                                                     "far_d": "( PIN d_in ) ( reg_far D )"}))
        self.assertIn("reach inv unfed", output)

    def test_missing_setting_fails(self):
        self.assert_fails(layout(), "spare_margin is not set",
                          settings=SETTINGS.replace("set spare_margin 1.0\n", ""))

    # spares used by a metal-only fix

    def assert_fixed_fails(self, used, *fragments, **options):
        self.assert_fails(fixed_layout(**options), *fragments, stage_report=STAGE_REPORT_FIXED, used=used)

    def test_used_list_passes(self):
        status, output = self.run_check(fixed_layout(), stage_report=STAGE_REPORT_FIXED, used=USED)
        self.assertEqual(status, 0, output)
        self.assertIn("PASS used inv: spare_c00_inv_0", output)
        self.assertIn("PASS count inv: 1 INVx2", output)

    def test_used_pin_on_other_net_fails(self):
        self.assert_fixed_fails(USED.replace("A d_in", "A d_out"),
                                "FAIL used spare_c00_inv_0: A is listed on d_out but is on d_in")

    def test_used_pin_not_listed_fails(self):
        self.assert_fixed_fails(USED.replace("spare_c00_inv_0 Y fix_0\n", ""),
                                "FAIL used spare_c00_inv_0: Y is not listed (on fix_0)")

    def test_used_pin_listed_twice_fails(self):
        self.assert_fixed_fails(USED + "spare_c00_inv_0 Y fix_0\n", "Y is listed 2 times")

    def test_used_cell_not_a_spare_fails(self):
        self.assert_fixed_fails(USED + "logic_0 B fix_0\nspare_c07_inv_0 A d_in\nspare_c00_tielo L spare_c00_lo\n",
                                "FAIL used logic_0: is no spare gate or flop",
                                "FAIL used spare_c07_inv_0: is not in the layout",
                                "FAIL used spare_c00_tielo: is no spare gate or flop")

    def test_used_list_unparsed_line_fails(self):
        self.assert_fixed_fails(USED + "spare_c00_inv_0 Y\n", "FAIL used list: unparsed line 4: spare_c00_inv_0 Y")

    def test_used_list_empty_fails(self):
        self.assert_fixed_fails("# spares taken by the fix\n", "FAIL used list", "lists no spare")

    def test_used_spares_left_out_of_pin_rules(self):
        status, output = self.run_check(fixed_layout(flop_and_nand2=True), stage_report=STAGE_REPORT_FIXED)
        self.assertIn("FAIL pins", output)
        for fragment in ("spare_c00_inv_0/Y drives fix_0", "spare_c00_nand2_0/A is on link_2",
                         "spare_c00_flop_clk/D is on d_out", "spare_c00_flop_clk/QN also drives"):
            self.assertIn(fragment, output)
        status, output = self.run_check(fixed_layout(flop_and_nand2=True), stage_report=STAGE_REPORT_FIXED,
                                        used=USED_FLOP_AND_NAND2)
        self.assertIn("PASS pins: every spare pin on its rule", output)
        self.assertNotIn("FAIL used", output)
        self.assertIn("PASS used flop clk: spare_c00_flop_clk", output)

    def test_used_spares_left_out_of_counts(self):
        # The free inverter is placed over 20 um from every register, so the
        # reach and the capacity were met by the used one alone, and the
        # count of two by both.
        settings = (SETTINGS.replace("inv INVx2 1", "inv INVx2 2")
                    + "set spare_capacity {\n    {ctrl_*} 5.0 {inv 1}\n}\n")
        before = fixed_layout(fixed=False, inverter_at=(5000, 24000))
        status, output = self.run_check(before, settings=settings, stage_report=STAGE_REPORT_FIXED)
        self.assertEqual(status, 0, output)
        self.assert_fails(fixed_layout(inverter_at=(5000, 24000)), "FAIL count inv: 1 INVx2, at least 2",
                          "FAIL reach inv control", "FAIL reach inv other", "FAIL capacity ctrl_* inv: 0 within",
                          "PASS pins", settings=settings, stage_report=STAGE_REPORT_FIXED, used=USED)

    def test_base_capacity_reported_without_failing(self):
        base = SETTINGS + "set spare_capacity {\n    {ctrl_*} 5.0 {inv 2 nand2 1}\n}\n"
        status, output = self.run_check(fixed_layout(), stage_report=STAGE_REPORT_FIXED, used=USED,
                                        base_settings=base)
        self.assertEqual(status, 0, output)
        self.assertIn("PASS base capacity ctrl_* inv: 1 unused within 5.0 um", output)
        self.assertIn("bar of 2 is no longer met", output)
        self.assertIn("PASS base capacity ctrl_* nand2: 1 unused", output)
        self.assertIn("bar of 1 is still met", output)


if __name__ == "__main__":
    unittest.main()
