import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

PATCHED = """VERSION 5.8 ;
DESIGN top ;
NETS 3 ;
    - cut ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 300 * )
      NEW M1 ( 100 100 ) VIA12 ;
    - tapped ( u3 QN ) ( u4 A )
      ( u5 B ) + USE SIGNAL
      + ROUTED M5 ( 500 100 ) ( 900 * )
      NEW M4 ( 500 100 ) VIA45 ;
    - other ( u6 Y ) ( u7 A ) + USE SIGNAL
      + ROUTED M3 ( 10 10 ) ( * 90 ) ;
END NETS
END DESIGN
"""

ROUTED = """VERSION 5.8 ;
DESIGN top ;
NETS 2 ;
    - cut ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 200 * )
      NEW M3 ( 200 100 ) ( * 300 )
      NEW M2 ( 200 100 ) VIA23 ;
    - eco2_branch_1 ( u4 A ) ( u5 B ) + USE SIGNAL
      + ROUTED M2 ( 600 100 ) ( 700 * )
      NEW M1 ( 600 100 ) VIA12 ;
END NETS
END DESIGN
"""

NETS = "whole cut\ntap tapped u5 B\n"
BRANCHES = "eco2_branch_1 tapped u4 A 1.00\n"


def run(tmp_path, routed=ROUTED, nets=NETS, branches=BRANCHES):
    files = {"patched.def": PATCHED, "routed.def": routed, "nets.txt": nets, "branches.txt": branches}
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    layers = [word for layer in ("M1", "M2", "M3", "M4") for word in ("--layer", layer)]
    vias = [word for via in ("VIA12", "VIA23", "VIA34") for word in ("--via", via)]
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "def_splice.py"), "--base", str(tmp_path / "patched.def"),
         "--routed", str(tmp_path / "routed.def"), "--nets", str(tmp_path / "nets.txt"),
         "--branches", str(tmp_path / "branches.txt"), *layers, *vias, "--out", str(tmp_path / "out.def"),
         "--report", str(tmp_path / "report.txt")],
        capture_output=True, text=True)


def net_text(path, name):
    lines = path.read_text().split("\n")
    start = next(index for index, line in enumerate(lines) if line.strip().startswith(f"- {name} "))
    end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(";"))
    return "\n".join(lines[start:end + 1])


def test_whole_net_replaced_and_branch_added(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    cut = net_text(tmp_path / "out.def", "cut")
    assert "( 300 * )" not in cut and "NEW M3 ( 200 100 ) ( * 300 )" in cut
    tapped = net_text(tmp_path / "out.def", "tapped")
    assert "+ ROUTED M5 ( 500 100 ) ( 900 * )" in tapped
    assert "NEW M2 ( 600 100 ) ( 700 * )" in tapped
    assert "( u5 B ) + USE SIGNAL" in tapped
    assert net_text(tmp_path / "out.def", "other") == net_text(tmp_path / "patched.def", "other")


def test_new_wiring_above_the_allowed_layers_fails(tmp_path):
    result = run(tmp_path, routed=ROUTED.replace("NEW M3 ( 200 100 ) ( * 300 )", "NEW M5 ( 200 100 ) ( * 300 )"))
    assert result.returncode == 1
    assert "FAIL cut: new wiring on M5" in result.stdout
    assert not (tmp_path / "out.def").exists()


def test_branch_with_a_foreign_pin_fails(tmp_path):
    result = run(tmp_path, routed=ROUTED.replace("( u4 A ) ( u5 B )", "( u4 A ) ( u9 B )"))
    assert result.returncode == 1
    assert "FAIL tapped: its pins in the routed DEF do not match" in result.stdout


def test_unrouted_whole_net_fails(tmp_path):
    routed = ROUTED.replace("""      + ROUTED M2 ( 100 100 ) ( 200 * )
      NEW M3 ( 200 100 ) ( * 300 )
      NEW M2 ( 200 100 ) VIA23 ;""", "      ;")
    result = run(tmp_path, routed=routed)
    assert result.returncode == 1
    assert "FAIL cut: not routed" in result.stdout


def test_unparsed_net_list_fails(tmp_path):
    result = run(tmp_path, nets=NETS + "held other\n")
    assert result.returncode == 1
    assert "FAIL nets: unparsed line: held other" in result.stdout
