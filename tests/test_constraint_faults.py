"""The flow's constraint check (flow/scripts/constraint_faults.tcl) on
sample check_setup and read_sdc logs: a clean log passes, and each kind of
fault line, the single-item form of check_setup among them, is returned."""

import pathlib
import shutil
import subprocess

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "flow" / "scripts" / "constraint_faults.tcl"


def run(log, tmp_path):
    tclsh = shutil.which("tclsh")
    if tclsh is None:
        pytest.fail("tclsh is not installed; the constraint check cannot run")
    logfile = tmp_path / "constraints.log"
    logfile.write_text(log)
    script = tmp_path / "check.tcl"
    script.write_text(
        f"source {{{SCRIPT}}}\n"
        "set f [open [lindex $argv 0]]\n"
        "set log [read $f]\n"
        "close $f\n"
        "foreach line [constraint_faults $log] { puts $line }\n"
    )
    proc = subprocess.run([tclsh, str(script), str(logfile)], capture_output=True, text=True)
    assert proc.returncode == 0, proc.stderr
    return [line for line in proc.stdout.splitlines() if line]


CLEAN = "[INFO] reading constraints/func.sdc\ncheck_setup done\n"


def test_clean_log_passes(tmp_path):
    assert run(CLEAN, tmp_path) == []


@pytest.mark.parametrize(
    "line",
    [
        "Warning: There is 1 unconstrained endpoint.",
        "Warning: There are 12 unconstrained endpoints.",
        "Warning: There is 1 combinational loop in the design.",
        "Warning: There are 2 clocks with no sinks.",
        "[WARNING STA-0337] port 'no_such_port' not found.",
    ],
)
def test_fault_line_found(tmp_path, line):
    assert run(CLEAN + line + "\n", tmp_path) == [line]
