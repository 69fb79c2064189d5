import re

import pytest

from unit_bench import MODELS, RTL, UNIT, passed, run_bench, tail

BENCH = UNIT / "d2d_overflow_crossing_tb.sv"
TOP = "d2d_overflow_crossing_tb"
SYNCHRONIZER = "dut.u_overflow_sync.u_count_sync"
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

DIRECTIONS = {"fast": 300, "slow": -300}


# TESTS


# Every overflow written on the lane clock must reach the core clock's count, with the capture window's
# metastability modelled at the synchronizer's first stage.
@pytest.mark.parametrize("direction", sorted(DIRECTIONS))
def test_every_overflow_is_counted(tmp_path, direction):
    sources = [RTL / f"{module}.sv" for module in MODULES] + [MODELS / "ICGx1_ASAP7_75t_R.sv", BENCH]
    plusargs = [f"+rclk_ppm={DIRECTIONS[direction]}", f"+seed={SEED}", f"+cycles={CYCLES}"]
    returncode, log = run_bench(sources, TOP, tmp_path, plusargs, defines=[f"SYNC={SYNCHRONIZER}"])
    assert passed(returncode, log), f"overflow crossing failed with rclk {direction} (exit {returncode}):\n{tail(log)}"
    result = re.search(r"UNIT PASS d2d_overflow_crossing: (\d+) bursts, (\d+) events", log)
    assert result and int(result.group(2)) > 0, f"the run counted no overflow:\n{tail(log)}"
