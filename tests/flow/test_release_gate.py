"""The checks that flow/release.sh and tb/top/coverage.py make before a release is judged."""
import pathlib
import shutil
import subprocess

import pytest

REPO = pathlib.Path(__file__).resolve().parents[2]


def clone(tmp_path):
    # a small repository holding the release script, so the test sets the state of its checkout
    if shutil.which("git") is None:
        pytest.fail("git not found")
    work = tmp_path / "checkout"
    subprocess.run(["git", "init", "-q", str(work)], check=True)
    (work / "flow").mkdir()
    shutil.copy(REPO / "flow" / "release.sh", work / "flow" / "release.sh")
    (work / ".gitignore").write_text("build\n")
    (work / "Makefile").write_text("quick:\n\tmkdir -p build && touch build/quick.done\n")
    git = ["git", "-C", str(work), "-c", "user.name=release test", "-c", "user.email=release@test"]
    subprocess.run([*git, "add", "-A"], check=True)
    subprocess.run([*git, "commit", "-q", "-m", "tree under test"], check=True)
    return work


def release(work):
    return subprocess.run(["bash", "flow/release.sh", "build/release-parts", "quick"], cwd=work,
                          capture_output=True, text=True, timeout=120)


def test_clean_checkout_runs(tmp_path):
    work = clone(tmp_path)
    result = release(work)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clean checkout, empty build folder" in result.stdout
    assert (work / "build" / "quick.done").is_file()


@pytest.mark.parametrize("state", ["modified", "untracked", "build"])
def test_release_refused(tmp_path, state):
    work = clone(tmp_path)
    if state == "modified":
        (work / "Makefile").write_text((work / "Makefile").read_text() + "# changed\n")
    elif state == "untracked":
        (work / "notes.txt").write_text("left over\n")
    else:
        (work / "build").mkdir()
        (work / "build" / "old.json").write_text("{}\n")
    result = release(work)
    assert result.returncode != 0
    assert "release refused" in result.stdout
    assert not (work / "build" / "quick.done").exists()
    assert not (work / "build" / "release-parts").exists()


def info_file(path, hit, total):
    lines = ["SF:/work/rtl/signal/unit.sv"]
    lines += [f"DA:{n},{1 if n <= hit else 0}" for n in range(1, total + 1)]
    lines += ["end_of_record", "SF:/work/tb/top/tb_top.sv", "DA:1,0", "end_of_record"]
    path.write_text("\n".join(lines) + "\n")


@pytest.mark.parametrize("hit, expected", [(900, 0), (899, 1), (0, 1)])
def test_coverage_target(tmp_path, hit, expected):
    info = tmp_path / "coverage.info"
    info_file(info, hit, 1000)
    result = subprocess.run(["python3", str(REPO / "tb" / "top" / "coverage.py"), "--info", str(info)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == expected, result.stdout
    assert ("coverage: FAIL" in result.stdout) == (expected == 1)


def test_coverage_without_data(tmp_path):
    result = subprocess.run(["python3", str(REPO / "tb" / "top" / "coverage.py"), "--info",
                             str(tmp_path / "missing.info")], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
