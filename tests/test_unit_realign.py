import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import pytest

from unit_bench import CASES, MODELS, RTL, UNIT, mutate, passed, tail, tool

BENCH = UNIT / "d2d_realign_tb.sv"
TOP = "d2d_realign_tb"
GENERATOR = CASES / "realign_words.py"
RELEASE = RTL / "d2d_release.sv"
SOURCES = [RTL / "d2d_pkg.sv"] + sorted(path for path in RTL.glob("*.sv") if path.name != "d2d_pkg.sv") + [
    MODELS / "ICGx1_ASAP7_75t_R.sv",
    MODELS / "fakeregfile_64x64.sv",
]
# Lead in DATA words that the skew limit allows (interface, "Deskew and release")
SKEW_RANGE = 20

# Each case: the generator's arguments and the bench's plusargs. The lanes run 300 ppm fast and the
# core 300 ppm slow unless a case turns them round. Traffic is continuous but for the gaps named.
#   stall: lane 4's transmitter is blocked for 250 word times; the other lanes go 12 lines ahead and
#          then send IDLE words, and after the block they wait until lane 4 has caught up. Lane 0
#          trails lanes 3 and 4 by 17 word times. The empty-lane rule enters ALIGN once, and lane 4
#          arrives with 12 older words while lane 3 leads.
CASES_RUN = {
    "stall": (["--lead", "12", "--delays", "17,8,8,0,0,8,8,8", "--blocks", "4:2600:250", "--resync"],
              ["+aligns=1"]),
    "stall_core_fast": (["--lead", "12", "--delays", "17,8,8,0,0,8,8,8", "--blocks", "4:2600:250", "--resync"],
                        ["+aligns=1", "+lane_ppm=-300", "+core_ppm=300"]),
    "stall_lead_20": (["--lead", "20", "--blocks", "4:2600:250", "--resync"], ["+aligns=1"]),
    "core_reset_skew_20": (["--delays", "20,0,0,0,0,0,0,0"], ["+aligns=0", "+core_reset_at=2800"]),
    "flag_skew_20_gap": (["--delays", "0,0,0,0,0,0,0,20", "--flips", "2:2600:75", "--gaps", "2700:200"],
                         ["+aligns=1"]),
    "flag_mixed_skew_core_fast": (["--delays", "0,10,20,0,10,20,0,10", "--flips", "5:2600:76"],
                                  ["+aligns=1", "+lane_ppm=-300", "+core_ppm=300"]),
    "lane_reset_skew_20": (["--delays", "20,0,0,0,0,0,0,0", "--rows", "7000"],
                           ["+aligns=1", "+lane_reset_at=2800", "+reset_lane=3"]),
    "no_skew": ([], ["+aligns=0"]),
    # A corrupted word during the alignment that follows a core reset: the lane stops past the
    # target, and the head check fails a cycle later rather than after the others' FIFOs overflow.
    "flag_during_alignment": (["--flips", "2:2672:74"], ["+aligns=0", "+failures=1", "+core_reset_at=2700"]),
    "two_flags_skew_20": (["--delays", "20,0,0,0,0,0,0,0", "--flips", "3:2600:74,0:2651:74"],
                          ["+aligns=1", "+failures=1"]),
    # Exactly 20 words: the crossing's phase can show the heads 21 apart, and the alignment fails
    # until a marker, SKIP or IDLE word inside the skew brings them within 20.
    "exact_skew_20_phase": (["--delays", "20,0,0,0,0,0,0,0"], ["+aligns=0", "+failures=3", "+core_reset_at=2700"]),
    "stepped_skew_flag_core_fast": (["--delays", "0,1,2,3,4,5,6,7", "--flips", "3:2600:74"],
                                    ["+aligns=1", "+lane_ppm=-300", "+core_ppm=300"]),
}

# Beyond the range (interface, "Deskew and release"). The gap case runs at equal clocks: a core reset
# during a traffic gap finds every lane empty, so the heads of a 28-word skew lie within 20 of each
# other. The alignment at the gap overflows the leading lanes before the link's first RUN, where the
# bench counts no overflow, and the realignment in traffic that follows is held in RUN. The stall
# cases run at the bench's clocks: a 28-word stall of one lane in RUN is held, and a 30-word one
# overflows the others.
BEYOND = {
    "gap_restart_skew_28": (["--delays", "28,0,0,0,0,0,0,0", "--gaps", "2700:300"],
                            ["+aligns=0", "+core_reset_at=2760", "+lane_ppm=0", "+core_ppm=0"], True),
    "stall_28_in_run": (["--lead", "64", "--blocks", "0:2600:28"], ["+aligns=0"], True),
    "stall_30_in_run": (["--lead", "64", "--blocks", "0:2600:30"], ["+aligns=0"], False),
}

# Core edges from the lane clock edge that samples a line's last word at the PHY inputs to the edge
# that registers its release decision, as these cases measure them over every case within the
# range. The accept follows five edges later (specification, "Top line path"). The interface's
# range, 8 to 17 (section "Deskew and release"), also takes in the edge less that longer runs show
# where the lanes run faster than the core and a last word is sampled just after a core edge.
LATENCY_RANGE = (9, 17)
ROWS = 4600

# Without the early discards while lanes fill, lane 4 keeps its 12 older words until the head
# check, and its FIFO overflows in the stall case.
NO_EARLY_DISCARD = ("          end else if (head_any & (!partial_sent | (head_value != partial_head))) begin",
                    "          end else if (1'b0) begin")

# The head compare passes every lane that holds words, so the first line goes with heads that are
# still discarding.
HEAD_IGNORED = ("        at_target[k] <= filled[k] & (beyond == 6'd0);",
                "        at_target[k] <= filled[k];")


def generate(work, name, arguments):
    words = work / f"{name}.hex"
    rows = ROWS
    if "--rows" in arguments:
        rows = int(arguments[arguments.index("--rows") + 1])
        arguments = [field for index, field in enumerate(arguments)
                     if field != "--rows" and (index == 0 or arguments[index - 1] != "--rows")]
    made = subprocess.run([sys.executable, str(GENERATOR), str(words), "--rows", str(rows)] + arguments,
                          capture_output=True, text=True, timeout=300)
    assert made.returncode == 0, f"the word generator failed on {name}:\n{made.stdout}{made.stderr}"
    summary = re.search(r"rows (\d+) lines (\d+) lead (\d+)", made.stdout)
    assert summary, f"the word generator gave no summary on {name}:\n{made.stdout}"
    return words, rows, int(summary.group(3))


def compile_bench(sources, work):
    image = work / f"{TOP}.vvp"
    compiled = subprocess.run([tool("iverilog"), "-g2012", "-s", TOP, "-o", str(image)]
                              + [str(source) for source in sources + [BENCH]],
                              capture_output=True, text=True, timeout=300)
    assert compiled.returncode == 0, f"iverilog failed on {TOP}:\n{tail(compiled.stdout + compiled.stderr)}"
    return image


def simulate(image, words, rows, plusargs, work):
    ran = subprocess.run([tool("vvp"), "-n", str(image), f"+words={words}", f"+rows={rows}"] + plusargs,
                         cwd=work, capture_output=True, text=True, timeout=1200)
    return ran.returncode, ran.stdout + ran.stderr


@pytest.fixture(scope="module")
def results(tmp_path_factory):
    work = tmp_path_factory.mktemp("realign")
    image = compile_bench(SOURCES, work)
    cases = {name: (arguments, plusargs) for name, (arguments, plusargs) in CASES_RUN.items()}
    cases.update({name: (arguments, plusargs) for name, (arguments, plusargs, _) in BEYOND.items()})
    prepared = {name: generate(work, name, arguments) for name, (arguments, _) in cases.items()}
    with ThreadPoolExecutor(max_workers=len(cases)) as pool:
        runs = {name: pool.submit(simulate, image, prepared[name][0], prepared[name][1], cases[name][1], work)
                for name in cases}
        return {name: (prepared[name][2],) + runs[name].result() for name in cases}


# TESTS


@pytest.mark.parametrize("name", sorted(CASES_RUN))
def test_realignment_holds_the_skew(results, name):
    lead, returncode, log = results[name]
    assert lead <= SKEW_RANGE, f"case {name} leads by {lead} DATA words, beyond the {SKEW_RANGE} the block absorbs"
    assert passed(returncode, log), f"realignment failed in case {name} (exit {returncode}):\n{tail(log)}"


@pytest.mark.parametrize("name", sorted(BEYOND))
def test_skew_beyond_the_range(results, name):
    lead, returncode, log = results[name]
    assert lead > SKEW_RANGE, f"case {name} leads by only {lead} DATA words"
    if BEYOND[name][2]:
        assert passed(returncode, log), f"case {name} failed (exit {returncode}):\n{tail(log)}"
    else:
        assert not passed(returncode, log) and "deskew overflow" in log, f"case {name} did not overflow:\n{tail(log)}"


def test_release_latency_range(results):
    least, most = None, None
    for name in sorted(CASES_RUN):
        _, returncode, log = results[name]
        found = re.search(r"to its release decision: (\d+) to (\d+) core edges over (\d+) lines", log)
        assert found and int(found.group(3)) > 1000, f"case {name} gave no latency over enough lines:\n{tail(log)}"
        least = int(found.group(1)) if least is None else min(least, int(found.group(1)))
        most = int(found.group(2)) if most is None else max(most, int(found.group(2)))
    assert (least, most) == LATENCY_RANGE, f"latency {least} to {most} core edges, these cases measured {LATENCY_RANGE}"


def test_bench_fails_without_early_discards(tmp_path):
    mutant = mutate(RELEASE, *NO_EARLY_DISCARD, tmp_path)
    image = compile_bench([mutant if path == RELEASE else path for path in SOURCES], tmp_path)
    words, rows, _ = generate(tmp_path, "stall", CASES_RUN["stall"][0])
    returncode, log = simulate(image, words, rows, CASES_RUN["stall"][1], tmp_path)
    assert not passed(returncode, log), f"the bench passed without early discards:\n{tail(log)}"
    assert "REALIGN FAIL" in log and "overflow" in log, f"the bench stopped for another reason:\n{tail(log)}"


def test_bench_sees_a_head_off_the_target(tmp_path):
    mutant = mutate(RELEASE, *HEAD_IGNORED, tmp_path)
    image = compile_bench([mutant if path == RELEASE else path for path in SOURCES], tmp_path)
    words, rows, _ = generate(tmp_path, "stall", CASES_RUN["stall"][0])
    returncode, log = simulate(image, words, rows, CASES_RUN["stall"][1], tmp_path)
    assert not passed(returncode, log), f"the bench passed with the heads ignored:\n{tail(log)}"
    assert "HEAD OFF TARGET" in log, f"the bench stopped for another reason:\n{tail(log)}"
