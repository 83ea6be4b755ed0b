"""The hand-off manifest on a small hand-made folder."""

import hashlib
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "handoff_manifest.py"
FILES = {
    "gds/blk.gds": b"\x00\x06\x00\x02\x02\x58",
    "netlist/blk.v": b"module blk;\nendmodule\n",
    "reports/signoff_report.json": b'{"verdict": "PASS"}\n',
}


def folder_with(tmp_path, files=FILES):
    folder = tmp_path / "blk"
    for path, data in files.items():
        (folder / path).parent.mkdir(parents=True, exist_ok=True)
        (folder / path).write_bytes(data)
    return folder


def run(folder, *words, expected=tuple(FILES)):
    return subprocess.run([sys.executable, str(SCRIPT), "--folder", str(folder), *words, *expected],
                          capture_output=True, text=True)


def git(*words):
    return subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True, check=True).stdout


def test_manifest_lists_every_file(tmp_path):
    folder = folder_with(tmp_path)
    result = run(folder, "--run", "release_test")
    assert result.returncode == 0, result.stdout
    assert result.stdout.startswith("PASS handoff manifest")

    lines = (folder / "MANIFEST.txt").read_text().splitlines()
    assert lines[:2] == ["level blk", "run release_test"]
    assert lines[3:6] == ["files 3", "", "path bytes sha256"]
    rows = [line.split() for line in lines[6:]]
    assert [row[0] for row in rows] == sorted(FILES)
    for path, size, digest in rows:
        assert int(size) == len(FILES[path])
        assert digest == hashlib.sha256(FILES[path]).hexdigest()


def test_commit_and_its_marker_follow_the_work_tree(tmp_path):
    folder = folder_with(tmp_path)
    assert run(folder, "--run", "release_test").returncode == 0

    commit = (folder / "MANIFEST.txt").read_text().splitlines()[2]
    head = git("rev-parse", "HEAD").strip()
    dirty = "-dirty" if git("status", "--porcelain").strip() else ""
    assert commit == f"commit {head}{dirty}"


def assert_refused(result, folder, text=""):
    """The generator failed, said why, and wrote no manifest."""
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL")
    assert text in result.stdout
    assert not (folder / "MANIFEST.txt").exists()


def test_missing_file_fails(tmp_path):
    folder = folder_with(tmp_path)
    (folder / "netlist" / "blk.v").unlink()
    assert_refused(run(folder, "--run", "release_test"), folder, "missing netlist/blk.v")


def test_missing_run_name_fails(tmp_path):
    folder = folder_with(tmp_path)
    assert_refused(run(folder), folder, "no run name")


def test_blank_run_name_fails(tmp_path):
    folder = folder_with(tmp_path)
    assert_refused(run(folder, "--run", ""), folder)


def test_empty_file_fails(tmp_path):
    folder = folder_with(tmp_path, dict(FILES, **{"netlist/blk.v": b""}))
    assert_refused(run(folder, "--run", "release_test"), folder, "empty netlist/blk.v")


def test_unexpected_file_fails(tmp_path):
    folder = folder_with(tmp_path, dict(FILES, **{"notes.txt": b"left over\n"}))
    result = run(folder, "--run", "release_test")
    assert result.returncode == 1
    assert "unexpected notes.txt" in result.stdout


def test_failure_removes_an_earlier_manifest(tmp_path):
    folder = folder_with(tmp_path)
    assert run(folder, "--run", "release_test").returncode == 0
    (folder / "gds" / "blk.gds").write_bytes(b"")
    assert run(folder, "--run", "release_test").returncode == 1
    assert not (folder / "MANIFEST.txt").exists()


def test_folder_outside_a_repository_fails(tmp_path):
    folder = folder_with(tmp_path)
    result = run(folder, "--run", "release_test", "--repository", str(tmp_path))
    assert result.returncode == 1
    assert "no commit" in result.stdout
