import pytest

from unit_bench import MODELS, RTL, ROOT, UNIT, mutate, passed, run_bench, tail

DESKEW = RTL / "d2d_lane_deskew.sv"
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
    DESKEW,
    RTL / "d2d_lane_status.sv",
    LANE,
    MODELS / "ICGx1_ASAP7_75t_R.sv",
]
BENCH = UNIT / "d2d_lane_reset_tb.sv"
TOP = "d2d_lane_reset_tb"
WORDS = ROOT / "tests" / "cases" / "lane_words.hex"

MUTANTS = {
    "overflow_reset_high": (DESKEW, "      lane_overflow <= 1'b0;", "      lane_overflow <= 1'b1;"),
    "count_reset_one": (DESKEW, "      lane_count <= '0;", "      lane_count <= 5'd1;"),
    "up_reset_high": (DESKEW, "      lane_up <= 1'b0;", "      lane_up <= 1'b1;"),
    "head_seq_reset_one": (DESKEW, "      lane_head_seq <= '0;", "      lane_head_seq <= 6'd1;"),
    "status_reset_by_lane": (LANE, "    .rst             (status_reset),", "    .rst             (read_reset),"),
}


def bench_run(sources, work):
    assert WORDS.is_file(), f"vector file {WORDS} is missing"
    return run_bench(sources + [BENCH], TOP, work, [f"+words={WORDS}"])


# TESTS


def test_bench_passes_rtl(tmp_path):
    returncode, log = bench_run(SOURCES, tmp_path)
    assert passed(returncode, log), f"bench failed on d2d_lane (exit {returncode}):\n{tail(log)}"


@pytest.mark.parametrize("name", sorted(MUTANTS))
def test_bench_fails_mutant(tmp_path, name):
    source, old, new = MUTANTS[name]
    mutant = mutate(source, old, new, tmp_path)
    sources = [mutant if path == source else path for path in SOURCES]
    returncode, log = bench_run(sources, tmp_path)
    assert not passed(returncode, log), f"bench passed mutant {name}:\n{tail(log)}"
    assert "MISMATCH" in log, f"mutant {name} stopped the bench without a mismatch (exit {returncode}):\n{tail(log)}"
