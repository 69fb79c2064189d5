import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
RELEASED = ROOT / "rtl"
PATCHED = ROOT / "build" / "eco1" / "src" / "rtl"
CELL_MODEL = ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv"
BENCH = Path(__file__).resolve().parent / "d2d_overflow_crossing_tb.sv"
TOP = "d2d_overflow_crossing_tb"
SEED = 1
CYCLES = 40_000

MODULES = [
    "d2d_pkg",
    "d2d_clock_gate",
    "d2d_clock_mux",
    "d2d_sync",
    "d2d_pulse_sync",
    "d2d_event_sync",
    "d2d_reset_sync",
    "d2d_lane_rx",
    "d2d_lane_fifo",
    "d2d_lane_deskew",
    "d2d_lane_status",
    "d2d_lane",
]

SYNCHRONIZERS = {
    "released": "dut.u_overflow_sync.u_toggle_sync",
    "patched": "dut.u_overflow_sync.u_count_sync",
}

DIRECTIONS = {"fast": 300, "slow": -300}


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not on PATH"
    return path


def tail(text, lines=40):
    return "\n".join(text.splitlines()[-lines:])


def sources(version):
    if version == "patched":
        assert PATCHED.is_dir(), f"patched RTL {PATCHED} is missing: run make eco1-source"
        modules = MODULES
        rtl = PATCHED
    else:
        modules = [module for module in MODULES if module != "d2d_event_sync"]
        rtl = RELEASED
    files = [rtl / f"{module}.sv" for module in modules] + [CELL_MODEL, BENCH]
    missing = [str(path) for path in files if not path.is_file()]
    hint = ": run make eco1-source" if version == "patched" else ""
    assert not missing, f"missing sources {missing}{hint}"
    return files


def run_crossing(version, direction, work):
    image = work / f"{TOP}_{version}.vvp"
    compiled = subprocess.run(
        [tool("iverilog"), "-g2012", f"-DSYNC={SYNCHRONIZERS[version]}", "-s", TOP, "-o", str(image)]
        + [str(path) for path in sources(version)],
        capture_output=True, text=True, timeout=120,
    )
    assert compiled.returncode == 0, f"iverilog failed on the {version} RTL:\n{tail(compiled.stdout + compiled.stderr)}"
    ran = subprocess.run(
        [tool("vvp"), "-n", str(image), f"+rclk_ppm={DIRECTIONS[direction]}", f"+seed={SEED}", f"+cycles={CYCLES}"],
        cwd=work, capture_output=True, text=True, timeout=300,
    )
    return ran.returncode, ran.stdout + ran.stderr


# TESTS


@pytest.mark.parametrize("direction", sorted(DIRECTIONS))
def test_patched_counts_every_overflow(tmp_path, direction):
    returncode, log = run_crossing("patched", direction, tmp_path)
    assert returncode == 0 and "UNIT PASS" in log and "FATAL" not in log, (
        f"patched crossing failed with rclk {direction} (exit {returncode}):\n{tail(log)}"
    )


# The released toggle crossing must be seen to lose overflows, and only through mismatches, with coverage met.
@pytest.mark.parametrize("direction", sorted(DIRECTIONS))
def test_released_toggle_loses_overflows(tmp_path, direction):
    returncode, log = run_crossing("released", direction, tmp_path)
    assert "UNIT PASS" not in log, f"released RTL counted every overflow with rclk {direction}:\n{tail(log)}"
    result = re.search(r"UNIT FAIL d2d_overflow_crossing: (\d+) mismatches, coverage (\w+)", log)
    assert result, f"released run ended without a result (exit {returncode}):\n{tail(log)}"
    assert result.group(2) == "met", f"released run fell short of coverage:\n{tail(log)}"
    lines = [line for line in log.splitlines() if line.startswith("MISMATCH")]
    assert int(result.group(1)) == len(lines) > 0, f"mismatch count and MISMATCH lines disagree:\n{tail(log)}"
