#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import pathlib
import shutil
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def fail(message):
    print(f"HANDOFF MANIFEST FAIL: {message}")
    sys.exit(1)


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    for name in ("handoff", "pins", "lane-results", "lane-work", "rx-results", "rx-eco", "rx-work"):
        parser.add_argument("--" + name, required=True)
    parser.add_argument("--commit-unknown", action="store_true")
    args = parser.parse_args()

    lane_results = pathlib.Path(args.lane_results)
    lane_work = pathlib.Path(args.lane_work)
    rx_eco = pathlib.Path(args.rx_eco)
    rx_work = pathlib.Path(args.rx_work)
    handoff = pathlib.Path(args.handoff)
    pins = pathlib.Path(args.pins)

    # SPEED GRADES
    # The standalone SDC is written for every grade that has a speed file, as make handoff-sdc writes it.
    root = pathlib.Path(__file__).resolve().parents[2]
    grades = sorted(path.name[len("speed_"):-len(".sdc")] for path in (root / "constraints").glob("speed_*.sdc"))
    if not grades:
        fail(f"no speed file constraints/speed_GRADE.sdc in {root}")

    # STAGES: name, stamp (its record is STAMP.commit), the database its first input must be, if any
    stages = {
        "lane": ("partition flow (make lane-final) 6_final", lane_results / "inputs.sha1", None),
        "lane-views": ("partition views (make lane-abstract) written from the partition's 6_final.odb",
                       lane_work / "views.sha1", lane_results / "6_final.odb"),
        "lane-sdc": ("standalone SDC (make handoff-sdc) written from the partition's 6_final.odb",
                     lane_work / "handoff_sdc.sha1", lane_results / "6_final.odb"),
        "eco": ("top ECO stage (make rx-eco) 6_final", rx_eco / "inputs.sha1", None),
        "rx-views": ("top views (make rx-abstract) written from the ECO stage's 6_final.odb",
                     rx_work / "views.sha1", rx_eco / "6_final.odb"),
        "rx-sdc": ("standalone SDC (make handoff-sdc) written from the ECO stage's 6_final.odb",
                   rx_work / "handoff_sdc.sha1", rx_eco / "6_final.odb"),
    }

    # FILES: hand-off name, source (None: written there by its stage), level, corner or mode, speed grade, stage
    every_grade = " and ".join(grades)
    files = [
        ("d2d_rx/d2d_rx.gds", rx_eco / "6_final.gds", "d2d_rx", "", "", "eco"),
        ("d2d_rx/d2d_rx.v", rx_eco / "6_final.v", "d2d_rx", "", "", "eco"),
        ("d2d_rx/d2d_rx.spef", rx_eco / "6_final.spef", "d2d_rx", "", "", "eco"),
        ("d2d_rx/d2d_rx.lef", rx_work / "views/d2d_rx.lef", "d2d_rx", "", "", "rx-views"),
    ]
    files += [(f"d2d_rx/d2d_rx_{view}.lib", rx_work / f"views/d2d_rx_{view}.lib", "d2d_rx", corner, "", "rx-views")
              for view, corner in CORNERS.items()]
    files += [(f"d2d_rx/d2d_rx.{mode}.{grade}.sdc", None, "d2d_rx", mode, grade, "rx-sdc")
              for mode in ("func", "shift") for grade in grades]
    files += [("d2d_rx/d2d_rx.sdc_check.txt", None, "d2d_rx", "func and shift at SS and FF", every_grade, "rx-sdc")]
    files += [(f"d2d_rx/d2d_rx_phy{lane}.csv", pins / f"d2d_rx_phy{lane}.csv", "d2d_rx", "", "", "pins")
              for lane in range(8)]
    files += [("d2d_rx/d2d_rx_mesh.csv", pins / "d2d_rx_mesh.csv", "d2d_rx", "", "", "pins")]
    files += [("d2d_rx/d2d_rx_clocks.csv", pins / "d2d_rx_clocks.csv", "d2d_rx", "", "", "pins")]
    files += [
        ("d2d_lane/d2d_lane.gds", lane_results / "6_final.gds", "d2d_lane", "", "", "lane"),
        ("d2d_lane/d2d_lane.v", lane_results / "6_final.v", "d2d_lane", "", "", "lane"),
        ("d2d_lane/d2d_lane.spef", lane_results / "6_final.spef", "d2d_lane", "", "", "lane"),
        ("d2d_lane/d2d_lane.lef", lane_work / "views/d2d_lane.lef", "d2d_lane", "", "", "lane-views"),
    ]
    files += [(f"d2d_lane/d2d_lane_{view}.lib", lane_work / f"views/d2d_lane_{view}.lib", "d2d_lane", corner, "",
               "lane-views") for view, corner in CORNERS.items()]
    files += [(f"d2d_lane/d2d_lane.{mode}.{grade}.sdc", None, "d2d_lane", mode, grade, "lane-sdc")
              for mode in ("func", "shift") for grade in grades]
    files += [("d2d_lane/d2d_lane.sdc_check.txt", None, "d2d_lane", "func and shift at SS and FF", every_grade,
               "lane-sdc")]
    files += [("d2d_lane/d2d_lane_phy.csv", pins / "d2d_lane_phy.csv", "d2d_lane", "", "", "pins")]

    # COMMITS
    commits = {}
    missing = []
    for name, (label, stamp, database) in stages.items():
        if not stamp.is_file():
            fail(f"stage {name} ({label}) has no content stamp {stamp}: it has not been built")
        if database is not None:
            first = stamp.read_text().split()[0]
            if first != sha1(database):
                fail(f"stage {name} ({label}) was not written from {database}: its stamp's first input differs")
        record = pathlib.Path(str(stamp) + ".commit")
        if record.is_file() and record.read_text().strip():
            commits[name] = record.read_text().strip()
        elif args.commit_unknown:
            commits[name] = "unknown"
        else:
            missing.append(f"  {name}: {label}, no {record}")
    if missing:
        fail("no record of the commit that built these stages, which were built before such records were kept:\n" +
             "\n".join(missing) + "\nRebuild them, or write \"unknown\" for them with make handoff-views "
             "HANDOFF_COMMIT_UNKNOWN=1.")
    head = git("rev-parse", "HEAD")
    for _, source, _, _, _, stage in files:
        if stage == "pins":
            last = git("log", "-1", "--format=%H", "--", str(source))
            changed = git("status", "--porcelain", "--", str(source))
            commits[str(source)] = (last or head) + ("-dirty" if changed or not last else "")
    stages["pins"] = ("pin order committed in " + str(pins) + " (make pin-order with flow/scripts/pin_order.tcl) from "
                      "the routed database and checked against it by make pin-order-check", None, None)

    # COPY
    for level in ("d2d_rx", "d2d_lane"):
        (handoff / level).mkdir(parents=True, exist_ok=True)
    listed = {name for name, *_ in files}
    for level in ("d2d_rx", "d2d_lane"):
        for path in sorted((handoff / level).iterdir()):
            if f"{level}/{path.name}" not in listed:
                print(f"removed {path}, which is no longer part of the hand-off")
                path.unlink()
    rows = []
    for name, source, level, corner, grade, stage in files:
        target = handoff / name
        if source is not None:
            if not source.is_file():
                fail(f"missing {source} for {name}")
            shutil.copyfile(source, target)
        elif not target.is_file():
            fail(f"missing {target}, which its stage {stage} writes")
        commit = commits[str(source)] if stage == "pins" else commits[stage]
        rows.append([name, level, corner, grade, stages[stage][0], commit, sha1(target)])

    with open(handoff / "manifest.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "level", "corner_or_mode", "speed_grade", "stage", "commit", "sha1"])
        writer.writerows(rows)
    unknown = sum(1 for row in rows if row[5] == "unknown")
    print(f"Wrote {handoff / 'manifest.csv'}: {len(rows)} files" +
          (f", {unknown} of them from stages whose commit is unknown" if unknown else ""))


if __name__ == "__main__":
    main()
