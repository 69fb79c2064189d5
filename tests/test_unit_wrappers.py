import pytest

from unit_bench import MODELS, RTL, UNIT, mutate, passed, run_bench, tail

# BENCHES
# Each bench names its wrapper, the models that stand in for the kit's cells, and its top module.
BENCHES = {
    "sram": (RTL / "d2d_sram_64x64.sv", [MODELS / "fakeregfile_64x64.sv"], "d2d_sram_64x64_tb"),
    "clock_gate": (RTL / "d2d_clock_gate.sv", [MODELS / "ICGx1_ASAP7_75t_R.sv"], "d2d_clock_gate_tb"),
}

# MUTANTS
MUTANTS = {
    ("sram", "write_clock_inverted"): (".wclk      (clk),", ".wclk      (!clk),"),
    ("sram", "read_clock_inverted"): (".rclk      (clk),", ".rclk      (!clk),"),
    ("clock_gate", "test_enable_inverted"): (".SE   (test_enable),", ".SE   (!test_enable),"),
    ("clock_gate", "test_enable_ignored"): (".SE   (test_enable),", ".SE   (1'b0),"),
    ("clock_gate", "enable_ignored"): (".ENA  (enable),", ".ENA  (1'b1),"),
}


def sources(bench, wrapper):
    _, models, top = BENCHES[bench]
    return [wrapper] + models + [UNIT / f"{top}.sv"]


# TESTS


@pytest.mark.parametrize("bench", sorted(BENCHES))
def test_bench_passes_rtl(tmp_path, bench):
    wrapper, _, top = BENCHES[bench]
    returncode, log = run_bench(sources(bench, wrapper), top, tmp_path)
    assert passed(returncode, log), f"bench failed on {wrapper.name} (exit {returncode}):\n{tail(log)}"


@pytest.mark.parametrize("bench, name", sorted(MUTANTS))
def test_bench_fails_mutant(tmp_path, bench, name):
    wrapper, _, top = BENCHES[bench]
    mutant = mutate(wrapper, *MUTANTS[bench, name], tmp_path)
    returncode, log = run_bench(sources(bench, mutant), top, tmp_path)
    assert not passed(returncode, log), f"bench passed mutant {name}:\n{tail(log)}"
    assert "MISMATCH" in log, f"mutant {name} stopped the bench without a mismatch (exit {returncode}):\n{tail(log)}"
