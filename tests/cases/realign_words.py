"""PHY words for the realignment bench (tb/unit/d2d_realign_tb.sv).

Each lane has its own transmitter. A lane carries the next line only while it is fewer than
--lead lines ahead of the lane that has sent the fewest, and an IDLE word otherwise, so a lane
whose transmitter is blocked holds the others back. A blocked lane sends nothing, and its PHY
holds phy_valid low. With --resync, the lanes ahead send IDLE words after a block until the
blocked lane has caught up, and then go on in step. Each lane's words then reach its PHY inputs
--delays word times late.

The file has one line for each word time: for each lane, from lane 7 down to lane 0, 25 hex
digits that hold the index of the line that a DATA word carries in bits 99:84 (FFFF for other
words), phy_valid in bit 80 and the PHY word in bits 79:0. Line N carries sequence number N
modulo 64 on every lane. The summary on standard
output gives the greatest lead in DATA words of one lane's PHY inputs over another's, which
the bench's checks rely on.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import d2d_model as model

SKIP_SPACING = 97
IDLE_SPACING = 131


def parse_spans(text):
    # "lane:start:length,..." for blocked lanes, "start:length,..." for gaps
    spans = []
    for item in filter(None, text.split(",")):
        spans.append(tuple(int(field) for field in item.split(":")))
    return spans


def flip_spec(text):
    # "lane:data_word:bit,..." flips one bit of a lane's DATA word, counted from 0
    return {(lane, word): bit for lane, word, bit in parse_spans(text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lead", type=int, default=16)
    parser.add_argument("--delays", default="0,0,0,0,0,0,0,0")
    parser.add_argument("--blocks", default="", help="lane:start:length, transmitter blocked")
    parser.add_argument("--gaps", default="", help="start:length, every lane sends IDLE words")
    parser.add_argument("--flips", default="", help="lane:data_word:bit, one bit of a DATA word inverted")
    parser.add_argument("--resync", action="store_true", help="lanes ahead wait after a block")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    delays = [int(field) for field in arguments.delays.split(",")]
    if len(delays) != model.LANES or min(delays) < 0:
        sys.exit("--delays needs eight word counts of 0 or more")
    blocks = parse_spans(arguments.blocks)
    gaps = parse_spans(arguments.gaps)
    flips = flip_spec(arguments.flips)

    transmitters = [model.LaneTransmitter(lane) for lane in range(model.LANES)]
    lines = []
    sent = [0] * model.LANES
    data_words = [0] * model.LANES
    sent_words = [[] for _ in range(model.LANES)]
    sent_lines = [[] for _ in range(model.LANES)]

    def line(index):
        while len(lines) <= index:
            payloads, metadata = model.random_contents(generator)
            lines.append(model.make_line(len(lines) % model.TAG_MODULUS, 0x00, payloads, metadata))
        return lines[index]

    resync = False
    for time in range(arguments.rows):
        fewest = min(sent)
        if arguments.resync and any(time == start + length for _, start, length in blocks):
            resync = True
        if resync and fewest == max(sent):
            resync = False
        lead_now = 1 if resync else arguments.lead
        in_gap = any(start <= time < start + length for start, length in gaps)
        for lane, transmitter in enumerate(transmitters):
            if any(blocked == lane and start <= time < start + length for blocked, start, length in blocks):
                sent_words[lane].append(None)
                sent_lines[lane].append(None)
                continue
            carried = None
            position = transmitter.position
            if transmitter.marker_due():
                word = transmitter.send(model.MARKER)
            elif position % SKIP_SPACING == SKIP_SPACING // 2:
                word = transmitter.send(model.SKIP)
            elif in_gap or position % IDLE_SPACING == IDLE_SPACING // 2 or sent[lane] >= fewest + lead_now:
                word = transmitter.send(model.IDLE)
            else:
                this_line = line(sent[lane])
                word = transmitter.send(model.DATA, model.line_payload(this_line, lane),
                                        model.line_metadata(this_line, lane))
                bit = flips.get((lane, data_words[lane]))
                if bit is not None:
                    word ^= 1 << bit
                data_words[lane] += 1
                carried = sent[lane]
                sent[lane] += 1
            sent_words[lane].append(word)
            sent_lines[lane].append(carried)

    # PHY INPUTS
    phy = []
    phy_lines = []
    for lane in range(model.LANES):
        delayed = [None] * delays[lane] + sent_words[lane]
        phy.append(delayed[:arguments.rows])
        phy_lines.append(([None] * delays[lane] + sent_lines[lane])[:arguments.rows])

    # The lead is counted at each word time from the DATA words that each lane has delivered.
    delivered = [0] * model.LANES
    lead = 0
    for time in range(arguments.rows):
        for lane in range(model.LANES):
            word = phy[lane][time]
            if word is not None and model.word_type(word) == model.DATA:
                delivered[lane] += 1
        lead = max(lead, max(delivered) - min(delivered))

    with open(arguments.output, "w") as output:
        for time in range(arguments.rows):
            fields = []
            for lane in reversed(range(model.LANES)):
                word = phy[lane][time]
                carried = phy_lines[lane][time]
                index = 0xFFFF if carried is None else carried
                fields.append(f"{index << 84:025x}" if word is None else f"{index << 84 | 1 << 80 | word:025x}")
            output.write("".join(fields) + "\n")

    print(f"rows {arguments.rows} lines {max(sent)} lead {lead}")


if __name__ == "__main__":
    main()
