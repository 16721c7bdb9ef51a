#!/usr/bin/env python3
import re
import sys


def read(folder, task):
    try:
        with open("%s/%s.log" % (folder, task)) as handle:
            return handle.read()
    except OSError:
        return ""


def status(text):
    found = re.findall(r"DONE \(([A-Z]+)", text)
    return found[-1] if found else "NO RESULT"


def seconds(text):
    found = re.findall(r"Elapsed clock time .*\((\d+)\)", text)
    return found[-1] if found else "?"


def failure(text):
    found = re.search(r"failed assertion \S+ at (?:\S*/)?(\S+?):(\d+)\S* step (\d+)", text)
    return "%s:%s at step %s" % found.groups() if found else "no trace"


# the last frame that bmc3 closed without a counterexample
def depth(text):
    found = re.findall(r"engine_0: +(\d+) \+ :", text)
    return int(found[-1]) if found else None


def main(folder):
    lines = []
    prove = read(folder, "prove")
    decided = status(prove) == "PASS"
    different = status(prove) == "FAIL"
    lines.append("PDR on the tile: %s in %s s" % (status(prove), seconds(prove)))
    if different:
        lines[-1] += ", " + failure(prove)

    for task, name in (("deep", "the tile"), ("small", "the one-stage tile")):
        text = read(folder, task)
        if status(text) == "FAIL":
            different = True
            lines.append("BMC on %s: difference, %s" % (name, failure(text)))
        else:
            reached = depth(text)
            steps = "no step" if reached is None else "steps 0 to %d" % reached
            lines.append("BMC on %s: %s, no difference in %s" % (name, status(text), steps))

    # the rules must leave room for frames, or every check above is empty
    reach = read(folder, "reach")
    found = re.search(r"reached cover statement .* step (\d+)", reach)
    reachable = status(reach) == "PASS" and found is not None
    if reachable:
        lines.append("an image row after 30 advances is reached at step %s" % found.group(1))
    else:
        lines.append("no image row after 30 advances is reached (%s)" % status(reach))

    if different:
        verdict = "DIFFERENCE FOUND"
    elif decided and reachable:
        verdict = "decided, equivalent"
    else:
        verdict = "NOT decided"
    print("tile-miter: %s; %s" % (verdict, "; ".join(lines)))
    sys.exit(0 if verdict == "decided, equivalent" else 1)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: tile_verdict.py FOLDER")
    main(sys.argv[1])
