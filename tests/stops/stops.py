#!/usr/bin/env python3
# ============================================================================
# stops.py
# Lane clock stop runs, plan and summary
# ============================================================================

import argparse
import collections
import itertools
import os
import queue
import re
import subprocess
import sys
import threading
import time

ROLES = ("late", "early", "middle")
PPMS = (-200, 0, 200)


def cores(text):
    found = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            found.extend(range(int(low), int(high) + 1))
        else:
            found.append(int(part))
    return found


def seed_of(depth, args, base):
    return int(base * 100003 + args["stop"] * 131 + args["skew"] * 34 + (args["ppm"] + 200) * 7
               + {"late": 1, "early": 2, "middle": 3}[args["role"]] + depth * 1009 + args.get("at", 0) * 7919)


def plan(full):
    """Runs as (set, depth, arguments). The full plan is the measurement
    of run record B06; the default plan is a subset of it."""
    runs = []
    for depth in (8, 10):
        stops = range(1, 4 * depth + 5)
        half_skews = [step * 0.5 for step in range(0, 2 * (depth - 4) + 1)]
        skews = half_skews[::2]
        if full:
            for skew, ppm, stop, role, seed in itertools.product(half_skews, PPMS, stops, ROLES, (1, 2)):
                runs.append(("running", depth, dict(skew=skew, ppm=ppm, stop=stop, role=role, seed=seed,
                                                    source="running")))
            for skew, ppm, stop, role in itertools.product(skews, PPMS, stops, ROLES):
                runs.append(("held", depth, dict(skew=skew, ppm=ppm, stop=stop, role=role, seed=1,
                                                 source="held")))
            for skew, ppm, stop, role, at in itertools.product(skews, PPMS, range(1, 4 * depth + 1), ROLES,
                                                               range(0, 12, 2)):
                runs.append(("after_alignment", depth, dict(skew=skew, ppm=ppm, stop=stop, role=role, seed=1,
                                                            source="running", at=at)))
            longer = sorted(set(range(4 * depth + 5, 8 * depth + 5)) | {64, 100, 1000})
            for skew, ppm, stop, role in itertools.product(skews, PPMS, longer, ROLES):
                runs.append(("long", depth, dict(skew=skew, ppm=ppm, stop=stop, role=role, seed=1,
                                                 source="running")))
            continue

        # Default: each stop length at every whole skew, the offset and the
        # stopped lane's role turning with the stop
        for skew, stop in itertools.product(skews, stops):
            for role in ROLES:
                runs.append(("running", depth, dict(skew=skew, ppm=PPMS[stop % 3], stop=stop, role=role, seed=1,
                                                    source="running")))
        for skew, stop in itertools.product(skews, stops):
            runs.append(("held", depth, dict(skew=skew, ppm=0, stop=stop, role=ROLES[stop % 3], seed=1,
                                             source="held")))
        for skew, stop, at in itertools.product((0.0, 3.0, float(depth - 4)), range(2 * depth - 6, 4 * depth + 5),
                                                (0, 6)):
            runs.append(("after_alignment", depth, dict(skew=skew, ppm=0, stop=stop, role=ROLES[stop % 3], seed=1,
                                                        source="running", at=at)))
        for skew, stop in itertools.product((0.0, float(depth - 4)),
                                            list(range(4 * depth + 5, 8 * depth + 5)) + [100, 1000]):
            runs.append(("long", depth, dict(skew=skew, ppm=0, stop=stop, role=ROLES[stop % 3], seed=1,
                                             source="running")))
    return runs


def name_of(kind, depth, args):
    return "%s_d%d_" % (kind, depth) + "_".join("%s%s" % (key, value) for key, value in args.items()
                                                if key != "source")


def simulate(binary, core, arguments, log):
    with open(log, "w") as handle:
        try:
            status = subprocess.call(["taskset", "-c", str(core), binary] + arguments, stdout=handle,
                                     stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            status = "timeout"
    with open(log, "a") as handle:
        handle.write("exit: %s\n" % status)


def parse(log):
    """Result fields of a run, or the reason it has none."""
    text = open(log).read()
    results = re.findall(r"^result: (.*)$", text, re.M)
    exits = re.findall(r"^exit: (.*)$", text, re.M)
    if len(results) != 1:
        return None, "%d result lines" % len(results)
    if exits != ["0"]:
        return None, "exit status %s" % ",".join(exits)
    tokens = results[0].split()
    fields = dict(zip(tokens[0:-1:2], tokens[1:-1:2]))
    fields["verdict"] = tokens[-1]
    fields["errors_shown"] = re.findall(r"^error: (.*?)(?: \[.*)?$", text, re.M)
    return fields, ""


def kinds(fields):
    found = ""
    for key, letter in (("ovf", "O"), ("unf", "U"), ("mis", "M"), ("skerr", "E")):
        if int(fields[key]) > 0:
            found += letter
    return found or "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--cpus", default="8-14")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--full", action="store_true")
    parser.add_argument("--start", type=float, default=time.time())
    options = parser.parse_args()

    runs = plan(options.full)
    work = queue.Queue()
    for number, (kind, depth, args) in enumerate(runs):
        work.put((number, kind, depth, args))
    logs = os.path.join(options.build, "runs")
    os.makedirs(logs, exist_ok=True)
    available = cores(options.cpus)

    def worker(core):
        while True:
            try:
                number, kind, depth, args = work.get_nowait()
            except queue.Empty:
                return
            arguments = ["+%s=%s" % (key, value) for key, value in args.items() if key != "seed"]
            arguments += ["+seed=%d" % seed_of(depth, args, args["seed"] + options.seed - 1)]
            simulate(os.path.join(options.build, "d%d" % depth, "obj", "stops_sim"), core, arguments,
                     os.path.join(logs, name_of(kind, depth, args) + ".log"))

    threads = [threading.Thread(target=worker, args=(available[index % len(available)],))
               for index in range(options.jobs)]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # One row for each set, depth and stop length
    rows = collections.defaultdict(list)
    failed = []
    broken = []
    messages = collections.Counter()
    for kind, depth, args in runs:
        log = os.path.join(logs, name_of(kind, depth, args) + ".log")
        fields, reason = parse(log)
        if fields is None:
            broken.append((log, reason))
            continue
        rows[(kind, depth, args["stop"])].append(fields)
        if fields["verdict"] != "PASS" or fields["errors_shown"]:
            failed.append(log)
            for message in fields["errors_shown"]:
                messages[re.sub(r"-?[0-9][0-9.]*", "N", message)] += 1

    bound = 0.650e3 + 3.0e3 / 1.0625
    print("set              D  stop  runs nobreak flags            torn  latency_ps  late_words failed")
    for key in sorted(rows, key=lambda key: (key[0], key[1], key[2])):
        fields = rows[key]
        nobreak = sum(1 for item in fields if int(item["breaks"]) == 0)
        counted = collections.Counter(kinds(item) for item in fields)
        torn = sum(1 for item in fields if int(item["torn_lead"]) > 0)
        latency = max(float(item["latency_ps"]) for item in fields)
        late = max(int(item["late_words"]) for item in fields)
        bad = sum(1 for item in fields if item["verdict"] != "PASS")
        shown = " ".join("%s:%d" % pair for pair in sorted(counted.items()))
        print("%-15s %2d %5d %5d %7d %-16s %5d %11.1f %11d %6d" % (key[0], key[1], key[2], len(fields), nobreak,
                                                                  shown[:16], torn, latency, late, bad))

    # Figures of the specification, section 3.1
    print()
    for kind in ("running", "after_alignment", "long"):
        for depth in (8, 10):
            flagged = [item for key, items in rows.items() if key[0] == kind and key[1] == depth
                       for item in items if int(item["breaks"]) > 0]
            passed = [item for key, items in rows.items() if key[0] == kind and key[1] == depth
                      for item in items if int(item["breaks"]) == 0]
            if not flagged:
                continue
            excess = max(float(item["latency_ps"]) for item in flagged) - bound
            print("%s, depth %d: %d runs flagged, %d passed a multiple of 4D with no flag; after the new alignment"
                  " at most %.1f ps (%.2f core cycles) over the %.1f ps read bound, at most %d late words,"
                  " first words torn in %d runs (at most %d, skews %s); at most %d wrong words before the flag" % (
                      kind, depth, len(flagged), len(passed), excess, excess / (1.0e3 / 1.0625), bound,
                      max(int(item["late_words"]) for item in flagged),
                      sum(1 for item in flagged if int(item["torn_lead"]) > 0),
                      max(int(item["torn_lead"]) for item in flagged),
                      ",".join(sorted(set(item["skew"] for item in flagged if int(item["torn_lead"]) > 0))) or "none",
                      max(int(item["wrong_before"]) for item in flagged)))
            late = [item for item in flagged if int(item["late_words"]) > 0]
            print("%s, depth %d: %d runs with late words, %d of them with a read side resynchronized before the"
                  " new alignment; %d runs without late words had one" % (
                      kind, depth, len(late), sum(1 for item in late if int(item["resyncs"]) > 0),
                      sum(1 for item in flagged if int(item["late_words"]) == 0 and int(item["resyncs"]) > 0)))
            torn = [item for item in flagged + passed if int(item["torn_before"]) > 0]
            print("%s, depth %d: torn words before a flag or with none in %d runs (skews %s); at most %d wrong"
                  " words in a run with no flag" % (
                      kind, depth, len(torn), ",".join(sorted(set(item["skew"] for item in torn))) or "none",
                      max([int(item["wrong_before"]) for item in passed] or [0])))

    # Source running by the stop's length modulo 4D, and source held by the
    # skew after the stop, as run record B06 gives them
    classes = collections.defaultdict(list)
    for (kind, depth, stop), items in rows.items():
        residue = stop % (4 * depth)
        for item in items:
            if kind == "held":
                skew = float(item["skew_after"])
                group = ("held, within D - 4" if skew <= depth - 4 + 1.0e-6 else
                         "held, D - 4 to D - 2" if skew < depth - 2 - 1.0e-6 else "held, from D - 2")
            elif residue == 0:
                group = "running, 0"
            elif stop >= 4 * depth and residue <= 4:
                group = "running, 1 to 4 from 4D"
            elif residue >= 2 * depth - 5:
                group = "running, 2D - 5 to 4D - 1"
            else:
                group = "running, up to 2D - 6"
            classes[(depth, group)].append(item)
    print()
    print("D  stop (mod 4D) or skew      runs  noflag    O/U     M  late over_ps words  torn wrong_before"
          " skew_error realigned")
    for key in sorted(classes):
        items = classes[key]
        flagged = [item for item in items if int(item["breaks"]) > 0]
        over = max([float(item["latency_ps"]) - bound for item in flagged] or [0.0])
        print("%-2d %-25s %6d %6d %6d %5d %5d %7.1f %5d %5d %12d %10d %9d" % (
            key[0], key[1], len(items), len(items) - len(flagged),
            sum(1 for item in flagged if int(item["ovf"]) + int(item["unf"]) > 0),
            sum(1 for item in flagged if int(item["ovf"]) + int(item["unf"]) == 0),
            sum(1 for item in flagged if int(item["late_words"]) > 0), max(over, 0.0),
            max([int(item["late_words"]) for item in flagged] or [0]),
            sum(1 for item in items if int(item["torn_lead"]) > 0),
            max(int(item["wrong_before"]) for item in items),
            sum(1 for item in items if int(item["skerr"]) > 0),
            sum(1 for item in items if float(item["relock_words"]) >= 0)))

    for log, reason in broken:
        print("no result: %s (%s)" % (log, reason))
    for message, count in messages.most_common(12):
        print("  %6d  %s" % (count, message))
    total = len(runs)
    print("%d runs: %d passed, %d failed, %d without a result; %.0f s" % (
        total, total - len(failed) - len(broken), len(failed), len(broken), time.time() - options.start))
    if failed or broken or not rows:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
