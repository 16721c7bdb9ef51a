import argparse
import pathlib
import sys

SESSIONS = {
    "setup": [("func", "SS"), ("shift", "SS")],
    "hold": [("func", "FF"), ("shift", "FF")],
}
SKEW_SESSIONS = [("func", "SS"), ("func", "FF")]


def read_report(folder, mode, corner):
    path = folder / f"{mode}_{corner}.txt"
    figures = {}
    skews = {}
    if not path.is_file():
        return None, None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "skew":
            skews[words[1]] = float(words[2])
        elif len(words) == 2:
            figures[words[0]] = float(words[1])
    return figures, skews


def judge_slack(folder):
    parts = []
    failed = []
    for side, sessions in SESSIONS.items():
        for mode, corner in sessions:
            figures, _ = read_report(folder, mode, corner)
            if figures is None or f"{side}_wns" not in figures:
                return f"FAIL flat_slack: no {side} figures for {mode} at {corner} in {folder}", False
            wns = figures[f"{side}_wns"]
            tns = figures[f"{side}_tns"]
            parts.append(f"{side} {mode} {corner} wns {wns:.1f} tns {tns:.1f} ps")
            if wns < 0:
                failed.append(f"{side} {mode} {corner}")
    text = ", ".join(parts)
    if failed:
        return f"FAIL flat_slack: negative slack in {', '.join(failed)}: {text}", False
    return f"PASS flat_slack: {text}", True


def judge_skew(folder, across_limit, tile_limit):
    parts = []
    failed = []
    for mode, corner in SKEW_SESSIONS:
        figures, skews = read_report(folder, mode, corner)
        tiles = {name: value for name, value in (skews or {}).items() if name not in ("all", "top")}
        if not skews or "all" not in skews or not tiles or len(tiles) != figures.get("tiles", -1):
            return f"FAIL flat_skew: no skew figures for {mode} at {corner} in {folder}", False
        worst_tile = max(tiles, key=tiles.get)
        parts.append(f"{mode} {corner} across {skews['all']:.1f} ps, worst tile {worst_tile} {tiles[worst_tile]:.1f} ps")
        if skews["all"] > across_limit:
            failed.append(f"across the hierarchy at {corner} ({skews['all']:.1f} > {across_limit:g} ps)")
        if tiles[worst_tile] > tile_limit:
            failed.append(f"in {worst_tile} at {corner} ({tiles[worst_tile]:.1f} > {tile_limit:g} ps)")
    text = ", ".join(parts)
    if failed:
        return f"FAIL flat_skew: {'; '.join(failed)}: {text}", False
    return f"PASS flat_skew: {text}", True


parser = argparse.ArgumentParser()
parser.add_argument("check", choices=["slack", "skew"])
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("--across-limit", type=float, default=100.0)
parser.add_argument("--tile-limit", type=float, default=80.0)
arguments = parser.parse_args()

if arguments.check == "slack":
    line, passed = judge_slack(arguments.folder)
else:
    line, passed = judge_skew(arguments.folder, arguments.across_limit, arguments.tile_limit)
print(line)
sys.exit(0 if passed else 1)
