import pytest

from unit_bench import RTL, UNIT, mutate, passed, run_bench, tail

SOURCE = RTL / "d2d_lane_status.sv"
BENCH = UNIT / "d2d_lane_status_tb.sv"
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
    "overflow_limit_of_one_event": (
        "    else if (overflow_sum[4])",
        "    else if (overflows == 4'hF)",
    ),
    "overflow_clear_keeps_one_event": (
        "      overflows <= {2'd0, overflow_events};",
        "      overflows <= {3'd0, |overflow_events};",
    ),
}


# TESTS


def test_bench_passes_rtl(tmp_path):
    returncode, log = run_bench([SOURCE, BENCH], TOP, tmp_path)
    assert passed(returncode, log), f"bench failed on {SOURCE.name} (exit {returncode}):\n{tail(log)}"


@pytest.mark.parametrize("name", sorted(MUTANTS))
def test_bench_fails_mutant(tmp_path, name):
    mutant = mutate(SOURCE, *MUTANTS[name], tmp_path)
    returncode, log = run_bench([mutant, BENCH], TOP, tmp_path)
    assert not passed(returncode, log), f"bench passed mutant {name}:\n{tail(log)}"
    assert "MISMATCH" in log, f"mutant {name} stopped the bench without a mismatch (exit {returncode}):\n{tail(log)}"
