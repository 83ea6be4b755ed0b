"""The tile power breakdown on a small hand-written netlist, table and activity file."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "power_breakdown"


def run(*extra, table=CASES / "instances.tsv", activity=CASES / "activity.tcl", clock="clk"):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "power_breakdown.py"), "--level", "tile", "--table", str(table),
         "--netlist", str(CASES / "opa_tile.v"), "--liberty", str(CASES / "cells.lib"), "--activity", str(activity),
         "--clock", clock, *extra],
        capture_output=True, text=True)


def unit_rows(stdout):
    """Cells, internal, switching, leakage, total and share of each unit, up to the first blank line."""
    rows = {}
    for line in stdout.split("\n\n")[0].splitlines()[1:]:
        rows[line[:28].strip()] = line[28:].split()
    return rows


def table_with(tmp_path, extra_line):
    table = tmp_path / "instances.tsv"
    table.write_text((CASES / "instances.tsv").read_text() + extra_line)
    return table


# unit totals

def test_clock_buffer_and_gate_count_as_clock_tree():
    result = run()
    assert result.returncode == 0
    assert unit_rows(result.stdout)["clock tree and gates"] == ["2", "0.040", "0.025", "0.0020", "0.067", "46.5%"]


def test_hold_cell_counts_as_hold_buffer():
    rows = unit_rows(run().stdout)
    assert rows["hold buffers"] == ["1", "0.004", "0.003", "0.0010", "0.008", "5.6%"]


def test_logic_counts_with_the_register_it_feeds():
    rows = unit_rows(run().stdout)
    assert rows["passing-bus stage"] == ["3", "0.025", "0.009", "0.0030", "0.037", "25.7%"]


def test_gated_registers_keep_their_unit():
    rows = unit_rows(run().stdout)
    assert rows["broadcast feedthroughs"] == ["2", "0.024", "0.006", "0.0020", "0.032", "22.2%"]


def test_nothing_is_left_to_other():
    rows = unit_rows(run().stdout)
    assert set(rows) == {"clock tree and gates", "passing-bus stage", "broadcast feedthroughs", "hold buffers", "total"}


def test_total_is_the_table_sum():
    lines = (CASES / "instances.tsv").read_text().splitlines()[1:]
    table_total = sum(float(line.split("\t")[5]) for line in lines)
    rows = unit_rows(run().stdout)
    assert rows["total"][4] == f"{table_total * 1e3:.3f}"
    assert rows["total"][4] == "0.144"


def test_unpowered_cells_missing_from_the_netlist_are_left_out():
    # The table's filler cell has no netlist instance and draws nothing.
    rows = unit_rows(run().stdout)
    assert rows["total"][0] == "8"


# clock gates

def test_share_of_gated_registers():
    result = run()
    assert "registers 3, behind a clock gate 2 (66.7%), clock gates 1" in result.stdout


def test_gate_group_enable_duty():
    lines = run().stdout.splitlines()
    groups = [line.split() for line in lines if line.startswith("u_x_gate")]
    assert groups == [["u_x_gate", "1", "2", "0.250"]]


def test_gates_option_lists_each_gate():
    result = run("--gates")
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == "gate u_x_gate.u_icg registers 2 duty 0.250"


# bad inputs

def test_short_table_line_fails(tmp_path):
    table = table_with(tmp_path, "u_extra\tBUFx12_ASAP7_75t_L\t1.0e-6\t0.0\t0.0\n")
    result = run(table=table)
    assert result.returncode != 0
    assert f"{table}:11: unparsed line" in result.stderr


def test_powered_instance_missing_from_the_netlist_fails(tmp_path):
    table = table_with(tmp_path, "u_extra\tBUFx12_ASAP7_75t_L\t1.0e-6\t0.0\t0.0\t1.0e-6\n")
    result = run(table=table)
    assert result.returncode != 0
    assert "1 powered instances of the table are not in the netlist" in result.stderr


def test_gate_without_enable_activity_fails(tmp_path):
    activity = tmp_path / "activity.tcl"
    lines = (CASES / "activity.tcl").read_text().splitlines(keepends=True)
    activity.write_text("".join(line for line in lines if ".ENA)" not in line))
    result = run(activity=activity)
    assert result.returncode != 0
    assert "no enable activity for u_x_gate.u_icg" in result.stderr


def test_clock_that_is_not_a_port_fails():
    # The buffered clock net exists in the netlist but is no port of the tile.
    result = run(clock="clknet_0_clk")
    assert result.returncode != 0
    assert "no clock port clknet_0_clk in the netlist" in result.stderr
