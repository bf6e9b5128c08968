"""The case summary shared by the top-level and netlist run scripts (tb/top/case_summary.sh)."""
import pathlib
import subprocess

REPO = pathlib.Path(__file__).resolve().parents[2]
HELPER = REPO / "tb" / "top" / "case_summary.sh"


def summary(name, log):
    # the callers run under set -euo pipefail, so the helper is judged there too
    script = f'set -euo pipefail; source "{HELPER}"; case_summary "{name}" "{log}"; echo END'
    return subprocess.run(["bash", "-c", script], capture_output=True, text=True, timeout=60)


def test_passing_log(tmp_path):
    log = tmp_path / "sim.log"
    log.write_text("INFO start\nRESULT normal_dumps PASS (3 records)\n")
    result = summary("normal_dumps", log)
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines() == ["RESULT normal_dumps PASS (3 records)", "END"]


def test_log_without_error_or_result_line(tmp_path):
    # the release's netlist test stopped here once: no ERROR line made grep end the script
    log = tmp_path / "sim.log"
    log.write_text("INFO start\n%Error: crashed\n")
    result = summary("normal_dumps", log)
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines() == [
        "RESULT normal_dumps FAIL (no result line, crash or time-out)", "END"]


def test_failing_log_keeps_first_twenty_errors(tmp_path):
    log = tmp_path / "sim.log"
    log.write_text("".join(f"ERROR mismatch {i}\n" for i in range(30)) + "RESULT coefficient_swap FAIL (30)\n")
    result = summary("coefficient_swap", log)
    lines = result.stdout.splitlines()
    assert result.returncode == 0, result.stderr
    assert lines[:20] == [f"ERROR mismatch {i}" for i in range(20)]
    assert lines[20:] == ["RESULT coefficient_swap FAIL (30)", "END"]


def test_result_of_another_case_is_no_result(tmp_path):
    log = tmp_path / "sim.log"
    log.write_text("RESULT normal_dumps PASS\n")
    result = summary("checker_selftest", log)
    assert "RESULT checker_selftest FAIL (no result line, crash or time-out)" in result.stdout


def test_missing_log(tmp_path):
    result = summary("normal_dumps", tmp_path / "absent.log")
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines() == [
        "RESULT normal_dumps FAIL (no result line, crash or time-out)", "END"]
