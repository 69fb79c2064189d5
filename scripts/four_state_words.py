import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import d2d_model as model

SEED = 4
RESTART_WORDS = 1400
SKIP_SPACING = 97
IDLE_SPACING = 131


def lines(generator):
    yield model.make_line(1, model.KIND_CONFIGURATION, [model.configuration_payload(model.LINK_STATUS, 0, False)] + [0] * 7)
    yield model.make_line(2, model.KIND_CONFIGURATION, [model.configuration_payload(model.SCRATCH, 0x5A5A0F0F, True)] + [0] * 7)
    tag = 3
    while True:
        payloads, metadata = model.random_contents(generator)
        yield model.make_line(tag, 0x00, payloads, metadata)
        tag = (tag + 1) % model.TAG_MODULUS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("count", type=int)
    parser.add_argument("output")
    parser.add_argument("--lines", help="also write each DATA line sent, as its sequence number and 576 bits")
    arguments = parser.parse_args()

    generator = random.Random(SEED)
    striper = model.LineStriper()
    upcoming = lines(generator)

    # Restart lines fill the words up to and past lock, so that the first line released after
    # alignment is the one that ends the restart. Tags then follow from 1.
    sent_lines = []
    with open(arguments.output, "w") as output:
        for position in range(arguments.count):
            if striper.marker_due():
                words = striper.send(model.MARKER)
            elif position % SKIP_SPACING == SKIP_SPACING // 2:
                words = striper.send(model.SKIP)
            elif position % IDLE_SPACING == IDLE_SPACING // 2:
                words = striper.send(model.IDLE)
            else:
                line = model.restart_line() if position < RESTART_WORDS else next(upcoming)
                words = striper.send(model.DATA, line)
                sent_lines.append((model.word_sequence(words[0]), line))
            output.write("".join(f"{word:020x}" for word in reversed(words)) + "\n")

    if arguments.lines:
        with open(arguments.lines, "w") as output:
            for sequence, line in sent_lines:
                output.write(f"{sequence:02x}{line:0144x}\n")


if __name__ == "__main__":
    main()
