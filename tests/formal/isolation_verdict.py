#!/usr/bin/env python3
import re
import sys

PROOF = re.compile(r"Import proof-constraint: \\(gated_zero|nodes_still) \[(\d+)\] = 1'1")
RESULT = re.compile(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)")


def fail(label, message):
    print("%s: FAILED (%s)" % (label, message))
    sys.exit(1)


def main(log, label, subtrees, seconds, expect):
    subtrees = int(subtrees)
    results = {}
    pending = None
    with open(log) as handle:
        for line in handle:
            match = PROOF.search(line)
            if match:
                if pending is not None:
                    fail(label, "no result for %s[%d]" % pending)
                pending = (match.group(1), int(match.group(2)))
                continue
            match = RESULT.search(line)
            if match and pending is not None:
                if pending in results:
                    fail(label, "%s[%d] proved twice" % pending)
                results[pending] = match.group(1).endswith("SUCCESS")
                pending = None
    if pending is not None:
        fail(label, "no result for %s[%d]" % pending)

    # the plain tree has no gated selects, so only its nodes are asked for
    parts = ["nodes_still"] if expect == "plain" else ["gated_zero", "nodes_still"]
    wanted = {(part, s) for part in parts for s in range(subtrees)}
    if set(results) != wanted:
        missing = sorted(wanted - set(results))
        fail(label, "%d of %d results, first missing %s" % (len(results), len(wanted), missing[:1]))

    proved = {part: sum(results[(part, s)] for s in range(subtrees)) for part in parts}
    figures = ", ".join("%s %d of %d subtrees" % (part.replace("_", " "), proved[part], subtrees) for part in parts)

    if expect == "proved":
        good = all(results.values())
    elif expect == "plain":
        good = not any(results.values())
    else:
        held = int(expect)
        good = all(results[key] == (key[1] != held) for key in results)
    verdict = ("proved" if expect == "proved" else "fails as it must") if good else "FAILED"
    print("%s: %s (%s, %s s)" % (label, verdict, figures, seconds))
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: isolation_verdict.py LOG LABEL SUBTREES SECONDS proved|plain|SUBTREE")
    main(*sys.argv[1:])
