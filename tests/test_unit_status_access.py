import pytest

from unit_bench import CASES, MODELS, RTL, mutate, passed, run_bench, tail

CONFIG = RTL / "d2d_config.sv"
LANE = RTL / "d2d_lane.sv"
SOURCES = [
    RTL / "d2d_pkg.sv",
    RTL / "d2d_clock_gate.sv",
    RTL / "d2d_clock_mux.sv",
    RTL / "d2d_sync.sv",
    RTL / "d2d_pulse_sync.sv",
    RTL / "d2d_event_sync.sv",
    RTL / "d2d_reset_sync.sv",
    RTL / "d2d_lane_rx.sv",
    RTL / "d2d_lane_fifo.sv",
    RTL / "d2d_lane_deskew.sv",
    RTL / "d2d_lane_status.sv",
    LANE,
    CONFIG,
    MODELS / "ICGx1_ASAP7_75t_R.sv",
]
BENCH = CASES / "config_lane_status_tb.sv"
TOP = "config_lane_status_tb"

# clears a cycle late or early
MUTANTS = {
    "clear_raised_after_the_access": (
        CONFIG,
        "stat_clear[lane] <= config_accept & captured_write & (captured_address == 4'(lane));",
        "stat_clear[lane] <= write_access & (request_address == 4'(lane));",
    ),
    "clear_not_registered_in_the_partition": (
        LANE,
        "    .stat_clear      (clear_request),",
        "    .stat_clear      (stat_clear),",
    ),
}


# TESTS


# LANE_STATUS accesses through the configuration block and eight partitions, with lines back to back,
# against the interface's timing of a write's clear and a read's sample.
def test_bench_passes_rtl(tmp_path):
    returncode, log = run_bench(SOURCES + [BENCH], TOP, tmp_path)
    assert passed(returncode, log), f"LANE_STATUS accesses differ from the interface (exit {returncode}):\n{tail(log)}"


@pytest.mark.parametrize("name", sorted(MUTANTS))
def test_bench_fails_mutant(tmp_path, name):
    source, old, new = MUTANTS[name]
    mutant = mutate(source, old, new, tmp_path)
    sources = [mutant if path == source else path for path in SOURCES]
    returncode, log = run_bench(sources + [BENCH], TOP, tmp_path)
    assert not passed(returncode, log), f"bench passed mutant {name}:\n{tail(log)}"
    assert "MISMATCH" in log, f"mutant {name} stopped the bench without a mismatch (exit {returncode}):\n{tail(log)}"
