import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
RTL = ROOT / "rtl" / "d2d_lane_status.sv"
BENCH = ROOT / "tb" / "unit" / "d2d_lane_status_tb.sv"
TOP = "d2d_lane_status_tb"

TIMER_HOLD_OLD = "        timer_high <= timer_high + 8'd1;\n    end\n  end"

MUTANTS = {
    "timer_hold_bit3": (
        TIMER_HOLD_OLD,
        "        timer_high <= timer_high + 8'd1;\n    end else\n      timer_low[3] <= ~timer_low[3];\n  end",
    ),
    "timer_hold_bit1": (
        TIMER_HOLD_OLD,
        "        timer_high <= timer_high + 8'd1;\n    end else\n      timer_low[1] <= ~timer_low[1];\n  end",
    ),
    "timer_full_bit5": (
        "assign timer_full = {timer_high, timer_low} == 16'hFFFF;",
        "assign timer_full = {timer_high, timer_low | 8'h20} == 16'hFFFF;",
    ),
}


# HELPERS


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not on PATH"
    return path


def tail(text, lines=40):
    return "\n".join(text.splitlines()[-lines:])


def run_bench(rtl, work):
    image = work / "d2d_lane_status_tb.vvp"
    compiled = subprocess.run(
        [tool("iverilog"), "-g2012", "-s", TOP, "-o", str(image), str(rtl), str(BENCH)],
        capture_output=True, text=True, timeout=120,
    )
    assert compiled.returncode == 0, f"iverilog failed on {rtl.name}:\n{tail(compiled.stdout + compiled.stderr)}"
    ran = subprocess.run(
        [tool("vvp"), "-n", str(image)], cwd=work, capture_output=True, text=True, timeout=300,
    )
    return ran.returncode, ran.stdout + ran.stderr


def passed(returncode, log):
    return returncode == 0 and "UNIT PASS" in log and "FATAL" not in log


# TESTS


def test_bench_passes_rtl(tmp_path):
    returncode, log = run_bench(RTL, tmp_path)
    assert passed(returncode, log), f"bench failed on {RTL.name} (exit {returncode}):\n{tail(log)}"


@pytest.mark.parametrize("name", sorted(MUTANTS))
def test_bench_fails_mutant(tmp_path, name):
    old, new = MUTANTS[name]
    source = RTL.read_text()
    count = source.count(old)
    assert count == 1, f"{name}: the text to replace occurs {count} times in {RTL.name}, expected once"
    mutant = tmp_path / RTL.name
    mutant.write_text(source.replace(old, new))
    returncode, log = run_bench(mutant, tmp_path)
    assert not passed(returncode, log), f"bench passed mutant {name}:\n{tail(log)}"
    assert "MISMATCH" in log, f"mutant {name} stopped the bench without a mismatch (exit {returncode}):\n{tail(log)}"
