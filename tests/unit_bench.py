import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RTL = ROOT / "rtl"
UNIT = ROOT / "tb" / "unit"
MODELS = ROOT / "tb" / "models"
CASES = ROOT / "tests" / "cases"


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not on PATH"
    return path


def tail(text, lines=40):
    return "\n".join(text.splitlines()[-lines:])


def run_bench(sources, top, work, plusargs=(), defines=()):
    image = work / f"{top}.vvp"
    compiled = subprocess.run(
        [tool("iverilog"), "-g2012", "-s", top, "-o", str(image)] + [f"-D{define}" for define in defines]
        + [str(source) for source in sources],
        capture_output=True, text=True, timeout=120,
    )
    assert compiled.returncode == 0, f"iverilog failed on {top}:\n{tail(compiled.stdout + compiled.stderr)}"
    ran = subprocess.run(
        [tool("vvp"), "-n", str(image)] + list(plusargs), cwd=work, capture_output=True, text=True, timeout=300,
    )
    return ran.returncode, ran.stdout + ran.stderr


def passed(returncode, log):
    return returncode == 0 and "UNIT PASS" in log and "FATAL" not in log


# A mutant is one text replacement in one source file, which must occur exactly once.
def mutate(source, old, new, work):
    text = source.read_text()
    count = text.count(old)
    assert count == 1, f"the text to replace occurs {count} times in {source.name}, expected once"
    mutant = work / source.name
    mutant.write_text(text.replace(old, new))
    return mutant
