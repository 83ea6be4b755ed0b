"""Floorplan and scan check on a small placed block, good and broken."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "flow_check.py")

LEF = """VERSION 5.8 ;
SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t
LAYER M1
  TYPE ROUTING ;
END M1
LAYER M2
  TYPE ROUTING ;
END M2
LAYER M3
  TYPE ROUTING ;
END M3
LAYER M4
  TYPE ROUTING ;
END M4
LAYER M5
  TYPE ROUTING ;
END M5
LAYER M6
  TYPE ROUTING ;
END M6
LAYER M7
  TYPE ROUTING ;
END M7
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_L
MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END DFFHQNx1_ASAP7_75t_L
MACRO DLLx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.81 BY 0.27 ;
END DLLx1_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_SL
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_L
"""

SETTINGS = """set floorplan_utilization 0.64
set floorplan_growth 0.20
set pin_layer_west_east M4
set pin_layer_north_south M5
set routing_layers M2-M6
set scan_chains {
    {scan_in[0] scan_out[0] clk}
}
set scan_exclude {}
set pin_sides {
    west  {clk scan_en scan_in[*]}
    east  {scan_out[*]}
    north {d_in}
    south {d_out}
}
set pin_pairs {
    scan_in scan_out
    d_in d_out
}
set clock_pin {clk west 0.5}
set slvt_share_max 0.32
"""

LIMITS = """[routing]
top_layer = "M6"
top_supply_layer = "M6"
"""


def pin(name, direction, layer, x, y, vertical):
    shape = "( -12 -42 ) ( 12 42 )" if vertical else "( -42 -12 ) ( 42 12 )"
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
            f"      + PORT\n        + LAYER {layer} {shape}\n        + FIXED ( {x} {y} ) N ;\n")


def def_text(scan_out_y=2412, second_flop="SDFHx1_ASAP7_75t_L", buffer="BUFx2_ASAP7_75t_L"):
    rows = "".join(f"ROW ROW_{i} asap7sc7p5t 1296 {1080 + 270 * i} N DO 50 BY 1 STEP 54 0 ;\n" for i in range(10))
    components = [
        ("flop_0", "SDFHx1_ASAP7_75t_L", 1296, 1080),
        ("flop_1", second_flop, 2592, 1350),
        ("lockup_0", "DLLx1_ASAP7_75t_L", 2592, 1620),
        ("buffer_0", buffer, 1296, 1890),
        ("buffer_1", buffer, 1944, 1890),
        ("buffer_2", "BUFx2_ASAP7_75t_L", 2268, 1890),
    ]
    pins = [
        pin("clk", "INPUT", "M4", 42, 2160, False),
        pin("scan_in[0]", "INPUT", "M4", 42, 2412 - 480, False),
        pin("scan_en", "INPUT", "M4", 42, 2412 - 960, False),
        pin("scan_out[0]", "OUTPUT", "M4", 4278, scan_out_y - 480, False),
        pin("d_in", "INPUT", "M5", 2412, 4278, True),
        pin("d_out", "OUTPUT", "M5", 2412, 42, True),
    ]
    nets = [
        ("clk", "( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( lockup_0 CLK )"),
        ("scan_in[0]", "( PIN scan_in[0] ) ( flop_0 SI )"),
        ("scan_en", "( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE )"),
        ("link_0", "( flop_0 QN ) ( flop_1 SI ) ( buffer_0 A )"),
        ("link_1", "( flop_1 QN ) ( lockup_0 D ) ( buffer_1 A )"),
        ("scan_out[0]", "( PIN scan_out[0] ) ( lockup_0 Q )"),
        ("d_in", "( PIN d_in ) ( flop_0 D )"),
        ("d_out", "( PIN d_out ) ( buffer_2 Y )"),
    ]
    return ("VERSION 5.8 ;\nDESIGN block ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            "DIEAREA ( 0 0 ) ( 4320 4320 ) ;\n" + rows +
            f"COMPONENTS {len(components)} ;\n" +
            "".join(f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n" for name, master, x, y in components) +
            "END COMPONENTS\n" +
            f"PINS {len(pins)} ;\n" + "".join(pins) + "END PINS\n" +
            f"NETS {len(nets)} ;\n" + "".join(f"    - {name} {text} + USE SIGNAL ;\n" for name, text in nets) +
            "END NETS\nEND DESIGN\n")


class FlowCheckTest(unittest.TestCase):
    def run_check(self, text, settings=SETTINGS):
        with tempfile.TemporaryDirectory() as folder:
            os.mkdir(os.path.join(folder, "flow"))
            paths = {name: os.path.join(folder, name) for name in ("cells.lef", "block.def", "limits.toml")}
            open(paths["cells.lef"], "w").write(LEF)
            open(paths["block.def"], "w").write(text)
            open(paths["limits.toml"], "w").write(LIMITS)
            open(os.path.join(folder, "flow", "settings.tcl"), "w").write(settings)
            return subprocess.run(
                [sys.executable, SCRIPT, "--level", "block", "--def", paths["block.def"],
                 "--flow", os.path.join(folder, "flow"), "--lef", paths["cells.lef"],
                 "--limits", paths["limits.toml"]],
                capture_output=True, text=True)

    def test_good_block_passes(self):
        result = self.run_check(def_text())
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS scan chains: 1 chains of [2] flops", result.stdout)

    def test_pin_off_its_partners_track_fails(self):
        result = self.run_check(def_text(scan_out_y=2460))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL pin pairs", result.stdout)

    def test_flop_left_without_scan_fails(self):
        result = self.run_check(def_text(second_flop="DFFHQNx1_ASAP7_75t_L"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL scan flop share", result.stdout)
        self.assertIn("FAIL scan chains", result.stdout)

    def test_scan_enable_left_open_fails(self):
        result = self.run_check(def_text().replace(" ( flop_1 SE )", ""))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL scan enable", result.stdout)

    def test_too_many_slvt_cells_fail(self):
        result = self.run_check(def_text(buffer="BUFx2_ASAP7_75t_SL"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL SLVT share", result.stdout)

    def test_core_over_its_utilization_fails(self):
        settings = SETTINGS.replace("set floorplan_utilization 0.64", "set floorplan_utilization 0.01")
        result = self.run_check(def_text(), settings)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL utilization", result.stdout)


if __name__ == "__main__":
    unittest.main()
