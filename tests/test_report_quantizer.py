# ============================================================
# test_report_quantizer.py : report quantizer module bench runs
# ============================================================

import re
import shutil
import subprocess
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
BENCH = REPOSITORY / "tests" / "report_quantizer_tb.sv"
PATCHES = [REPOSITORY / "eco" / "tfoe_eco1.patch", REPOSITORY / "eco" / "tfoe_fast.patch"]
PACKAGE = Path("rtl") / "tfoe_pkg.sv"
QUANTIZER = Path("rtl") / "tfoe_report_quantizer.sv"

FIFO_DEPTH = 4
STAGE_DEPTH = 3
SEEDS = [1, 7]

# Slot 2 of the report FIFO loads slot 3's word with bit 3 set when the FIFO
# shifts. The top-level testbench leaves this fault alive on the grade's RTL.
SLOT_2_NEXT_DATA = re.compile(r"(assign\s+next_data\s*=\s*slot_data\[i \+ 1\])\s*;")
SLOT_2_FAULT = r"\1 | (i == 2 ? 32'h8 : 32'h0);"


# ------------------------------------------------------------
# Helpers
# ------------------------------------------------------------

def run_bench(root, work, seed):
    binary = work / f"report_quantizer_{seed}.vvp"
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "report_quantizer_tb",
                               str(BENCH), str(root / PACKAGE), str(root / QUANTIZER)],
                              capture_output=True, text=True, timeout=60)
    assert compiled.returncode == 0, compiled.stdout + compiled.stderr
    return subprocess.run(["vvp", "-n", str(binary), f"+seed={seed}"],
                          capture_output=True, text=True, timeout=60)


def passed(result):
    lines = result.stdout.splitlines()
    return result.returncode == 0 and "BENCH PASS" in lines and not any("FAIL" in line for line in lines)


def held_when_full(result):
    rounds = [int(held) for held in re.findall(r"BENCH round \d+ held (\d+) words when full", result.stdout)]
    found = re.search(r"most held (\d+)", result.stdout)
    assert rounds and found, result.stdout
    return set(rounds + [int(found.group(1))])


@pytest.fixture(scope="module")
def fast_root(tmp_path_factory):
    root = tmp_path_factory.mktemp("fast")
    shutil.copytree(REPOSITORY / "rtl", root / "rtl")
    shutil.copytree(REPOSITORY / "tb", root / "tb")
    for patch in PATCHES:
        applied = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-i", str(patch)],
                                 cwd=root, capture_output=True, text=True, timeout=60)
        assert applied.returncode == 0, applied.stdout + applied.stderr
    assert (root / QUANTIZER).read_text() != (REPOSITORY / QUANTIZER).read_text()
    return root


# ------------------------------------------------------------
# Released and speed grade RTL
# ------------------------------------------------------------

@pytest.mark.parametrize("seed", SEEDS)
def test_released_quantizer_passes(tmp_path, seed):
    result = run_bench(REPOSITORY, tmp_path, seed)
    assert passed(result), result.stdout + result.stderr
    assert held_when_full(result) == {FIFO_DEPTH}


@pytest.mark.parametrize("seed", SEEDS)
def test_fast_quantizer_passes(fast_root, tmp_path, seed):
    result = run_bench(fast_root, tmp_path, seed)
    assert passed(result), result.stdout + result.stderr
    assert held_when_full(result) == {FIFO_DEPTH + STAGE_DEPTH}


# ------------------------------------------------------------
# Fault in report FIFO slot 2
# ------------------------------------------------------------

@pytest.mark.parametrize("seed", SEEDS)
def test_fast_quantizer_slot_2_fault_fails(fast_root, tmp_path, seed):
    (tmp_path / "rtl").mkdir()
    shutil.copy(fast_root / PACKAGE, tmp_path / PACKAGE)
    source = (fast_root / QUANTIZER).read_text()
    faulty, count = SLOT_2_NEXT_DATA.subn(SLOT_2_FAULT, source)
    assert count == 1 and faulty != source
    (tmp_path / QUANTIZER).write_text(faulty)

    result = run_bench(tmp_path, tmp_path, seed)
    assert not passed(result)
    mismatches = re.findall(r"BENCH FAIL word \d+ is ([0-9a-f]{8}), expected ([0-9a-f]{8})", result.stdout)
    assert mismatches, result.stdout
    assert all(int(seen, 16) ^ int(wanted, 16) == 0x8 for seen, wanted in mismatches), result.stdout
