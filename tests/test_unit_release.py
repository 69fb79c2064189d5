import pytest

from unit_bench import RTL, UNIT, mutate, passed, run_bench, tail

SOURCE = RTL / "d2d_release.sv"
SOURCES = [RTL / "d2d_pkg.sv", SOURCE]
BENCH = UNIT / "d2d_release_tb.sv"
TOP = "d2d_release_tb"
SEED = 1

# Each mutant replaces one text of the release controller, which occurs exactly once in it.
MUTANTS = {
    # an empty lane counts the distance from its head of 0 to H
    "empty_lane_counts": (
        "((after_head[5] | !end_known[k]) ? 6'd0 : after_head)",
        "((after_head[5]) ? 6'd0 : after_head)",
    ),
    # a full deskew buffer counts no FIFO words
    "no_fifo_words": (
        "(deskew_full[k] ? FIFO_WORDS : 6'd0)",
        "6'd0",
    ),
    # the target's offset is not limited to 23
    "no_offset_clamp": (
        "? OFFSET_LIMIT :",
        "? most_held - HELD_LIMIT :",
    ),
    # no rel_align while lanes fill
    "no_partial_targets": (
        "head_any & (!partial_sent | (head_value != partial_head))",
        "1'b0",
    ),
    # the first line is released without every head at the target
    "check_ignores_heads": (
        "(state == ALIGN_CHECK) & all_up & !(|lane_overflow) & (&at_target)",
        "(state == ALIGN_CHECK) & all_up & !(|lane_overflow) & 1'b1",
    ),
    # first heads more than 20 apart align
    "window_off": (
        "usable[i] = latest[i] & (&within_limit[i]);",
        "usable[i] = latest[i];",
    ),
    # the head check decides from the current heads, as before the compare was registered
    "compare_not_registered": (
        """    always_ff @(posedge clk) begin
      if (rst | (state != ALIGN_CHECK)) begin
        at_target[k] <= 1'b0;
        past_target[k] <= 1'b0;
      end else begin
        at_target[k] <= filled[k] & (beyond == 6'd0);
        past_target[k] <= filled[k] & (beyond != 6'd0) & (beyond <= SKEW_LIMIT);
      end
    end
""",
        """    assign at_target[k] = filled[k] & (beyond == 6'd0);
    assign past_target[k] = filled[k] & (beyond != 6'd0) & (beyond <= SKEW_LIMIT);
""",
    ),
}


def bench_run(sources, work):
    return run_bench(sources + [BENCH], TOP, work, [f"+seed={SEED}"])


# TESTS


def test_bench_passes_rtl(tmp_path):
    returncode, log = bench_run(SOURCES, tmp_path)
    assert passed(returncode, log), f"bench failed on {SOURCE.name} (exit {returncode}):\n{tail(log)}"


@pytest.mark.parametrize("name", sorted(MUTANTS))
def test_bench_fails_mutant(tmp_path, name):
    mutant = mutate(SOURCE, *MUTANTS[name], tmp_path)
    sources = [mutant if path == SOURCE else path for path in SOURCES]
    returncode, log = bench_run(sources, tmp_path)
    assert not passed(returncode, log), f"bench passed mutant {name}:\n{tail(log)}"
    assert "MISMATCH" in log, f"mutant {name} stopped the bench without a mismatch (exit {returncode}):\n{tail(log)}"
