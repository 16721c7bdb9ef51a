import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

LEVELS = ("thin_tile", "merlot_aoi")
MODES = ("func", "shift")
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
ACCEPTED = ("PASS", "OPEN")
INCLUDE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] ([\w.]+)\]\s*$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_stamp(path):
    # sha256sum lines with the folder cut off: "<hash> <name>"
    hashes = {}
    if os.path.isfile(path):
        for line in open(path):
            words = line.split()
            if len(words) == 2 and len(words[0]) == 64:
                hashes[words[1]] = words[0]
    return hashes


def git(root, *words):
    result = subprocess.run(["git", "-C", root, *words], capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


class Run:
    def __init__(self, level, folder):
        self.level = level
        self.folder = folder
        self.report = os.path.join(folder, "report.json")
        self.verdict = None
        self.inputs = {}
        if os.path.isfile(self.report):
            data = json.load(open(self.report))
            self.verdict = data.get("verdict")
            self.inputs = data.get("inputs", {})
            self.not_run = data.get("not_run", [])

    def problem(self):
        if self.verdict is None:
            return f"no report.json in {self.folder}"
        if self.verdict not in ACCEPTED:
            left = f", {len(self.not_run)} checks not run" if self.not_run else ""
            return f"verdict {self.verdict}{left}, not a whole run that passed or is open"
        return None

    def own_output(self, path):
        # a run empties its folder first and writes report.json last
        if self.verdict is None:
            return f"no report.json in {self.folder}"
        if not os.path.isfile(path):
            return f"{path} is missing"
        if os.path.getmtime(path) > os.path.getmtime(self.report):
            return f"{path} is newer than the run's report.json"
        return None


class Handoff:
    def __init__(self, args):
        self.root = os.path.abspath(args.root)
        self.flow = os.path.abspath(args.flow)
        self.out = os.path.abspath(args.out)
        self.runs = {level: Run(level, os.path.join(args.signoff, level)) for level in LEVELS}
        self.rows = []
        self.commit = git(self.root, "rev-parse", "--short=7", "HEAD")

    def relative(self, path):
        # a link inside the checkout, such as a level of the ECO's hierarchy, stands for its target, which
        # is the name that the sign-off runs list
        path = os.path.abspath(path)
        parts = path.split(os.sep)
        for end in range(len(parts), 1, -1):
            head = os.sep.join(parts[:end])
            if os.path.islink(head):
                target = os.readlink(head)
                if os.path.isabs(target) and target.startswith(self.root + os.sep):
                    path = os.path.join(target, *parts[end:])
                    break
        return os.path.relpath(path, self.root)

    def read_by_runs(self, path):
        # every run that lists the file must have read this content, and one at least must list it
        key = self.relative(path)
        digest = sha256(path)
        readers, problems = [], []
        for level, run in self.runs.items():
            if key in run.inputs:
                if run.inputs[key] == digest:
                    readers.append(level)
                else:
                    problems.append(f"the {level} run read another {key}")
        if problems:
            return None, problems
        if not readers:
            return None, [f"no sign-off run lists {key} among its inputs"]
        return f"read by the {' and '.join(readers)} run{'s' if len(readers) > 1 else ''} as {key}", []

    def listed(self, path):
        key = self.relative(path)
        return any(key in run.inputs for run in self.runs.values())

    def made_from_layout(self, level, path):
        # the views and the final DEF record the database that each was written from
        views = read_stamp(os.path.join(self.flow, level, "views.source"))
        final = read_stamp(os.path.join(self.flow, level, "final.source"))
        name = os.path.basename(path)
        if name not in views:
            return None, [f"{level}/views.source has no {name}: remake the views"]
        if views[name] != sha256(path):
            return None, [f"{name} changed after its views.source was written"]
        databases = [key for key in views if key.endswith(".odb")]
        if len(databases) != 1 or "final.def" not in final or databases[0] not in final:
            return None, [f"{level}/views.source or final.source does not name the database"]
        database = databases[0]
        if views[database] != final[database]:
            return None, [f"{name} was made from another {database} than final.def"]
        run = self.runs[level]
        key = self.relative(os.path.join(self.flow, level, "final.def"))
        if run.inputs.get(key) != final["final.def"]:
            return None, [f"the {level} run did not read the final.def written from that {database}"]
        return f"made from {database} {views[database][:12]}, whose final.def the {level} run read", []

    def record(self, target, digest, status, check):
        self.rows.append((target, digest, status, check))

    def place(self, target, source, checks):
        if not os.path.isfile(source):
            self.record(target, "", "REFUSED", f"{source} is missing")
            return
        texts, problems = [], []
        for check in checks:
            text, failed = check()
            problems.extend(failed)
            if text:
                texts.append(text)
        if problems:
            self.record(target, "", "REFUSED", "; ".join(problems))
            return
        destination = os.path.join(self.out, target)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copyfile(source, destination)
        self.record(target, sha256(destination), "ok", "; ".join(texts))

    def run_output(self, level, path, design=None):
        def check():
            problem = self.runs[level].own_output(path)
            if problem:
                return None, [problem]
            if design:
                with open(path) as stream:
                    head = [next(stream, "") for _ in range(4)]
                if not any(line.split()[:2] == ["*DESIGN", f'"{design}"'] for line in head):
                    return None, [f"{path} is not the parasitics of {design}"]
            return f"written by the {level} run", []
        return check

    def flatten(self, path, seen=()):
        name = os.path.basename(path)
        if name in seen:
            raise RuntimeError(f"{name} sources itself")
        lines = []
        for line in open(path):
            match = INCLUDE.match(line)
            if match:
                part = os.path.join(os.path.dirname(path), match.group(1))
                lines.append(f"# from {match.group(1)}\n")
                lines.extend(self.flatten(part, seen + (name,)))
            elif re.search(r"\bsource\b|info script", line) and not line.lstrip().startswith("#"):
                raise RuntimeError(f"{name}: a source that can't be inlined: {line.strip()}")
            else:
                lines.append(line)
        return lines

    def sources(self, path, seen=()):
        found = [path]
        for line in open(path):
            match = INCLUDE.match(line)
            if match:
                found.extend(self.sources(os.path.join(os.path.dirname(path), match.group(1))))
        return found

    def constraints(self, level, mode):
        target = f"sdc/{level}_{mode}.sdc"
        main = os.path.join(self.root, "flow", "constraints", f"{level}_{mode}.sdc")
        if not os.path.isfile(main):
            self.record(target, "", "REFUSED", f"{self.relative(main)} is missing")
            return
        try:
            files = list(dict.fromkeys(self.sources(main)))
            body = self.flatten(main)
        except (OSError, RuntimeError) as error:
            self.record(target, "", "REFUSED", str(error))
            return
        stamp = read_stamp(os.path.join(self.flow, level, "final.stamp"))
        texts, problems = [], []
        for path in files:
            name = os.path.basename(path)
            if self.listed(path):
                text, failed = self.read_by_runs(path)
                problems.extend(failed)
                texts.append(text or "")
                continue
            changed = git(self.root, "status", "--porcelain", "--", self.relative(path))
            if changed:
                problems.append(f"{name} differs from the commit")
                continue
            if stamp.get(name) != sha256(path):
                problems.append(f"{name} is not the one that {level}'s layout was finished with")
                continue
            last = git(self.root, "log", "-1", "--format=%h", "--", self.relative(path))
            texts.append(f"{name} as committed ({last}) and as {level}'s layout was finished with")
        if problems:
            self.record(target, "", "REFUSED", "; ".join(problems))
            return
        names = ", ".join(os.path.basename(path) for path in files)
        text = [f"# generated by make handoff from {names} at commit {self.commit}\n"]
        text.extend(body)
        destination = os.path.join(self.out, target)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        with open(destination, "w") as stream:
            stream.writelines(text)
        self.record(target, sha256(destination), "ok", "; ".join(t for t in texts if t))

    def collect(self):
        for level in LEVELS:
            folder = os.path.join(self.flow, level)
            run = self.runs[level].folder

            gds = os.path.join(folder, "final.gds")
            self.place(f"gds/{level}.gds", gds, [lambda path=gds: self.read_by_runs(path)])

            views = [(f"lef/{level}.lef", os.path.join(folder, f"{level}.lef"))]
            views += [(f"lib/{level}_{corner}.lib", os.path.join(folder, f"{level}_{role}.lib")) for corner, role in CORNERS]
            for target, source in views:
                checks = [lambda level=level, source=source: self.made_from_layout(level, source)]
                if self.listed(source):
                    checks.append(lambda source=source: self.read_by_runs(source))
                self.place(target, source, checks)

            netlist = os.path.join(run, "layout", "final.v")
            self.place(f"netlist/{level}.v", netlist, [self.run_output(level, netlist)])
            for corner, _ in CORNERS:
                spef = os.path.join(run, "parasitics", f"{corner}.spef")
                self.place(f"spef/{level}_{corner}.spef", spef, [self.run_output(level, spef, design=level)])

            for mode in MODES:
                self.constraints(level, mode)

    def write(self):
        clean = not git(self.root, "status", "--porcelain", "--untracked-files=no")
        refused = [row for row in self.rows if row[2] != "ok"]
        problems = {level: run.problem() for level, run in self.runs.items()}
        lines = [f"hand-off of {' and '.join(LEVELS)}, commit {self.commit}{'' if clean else ' with local changes'}"]
        if refused or any(problems.values()):
            lines.append("INCOMPLETE: not to be handed off")
        lines.append("")
        lines.append("sign-off runs")
        for level, run in self.runs.items():
            state = problems[level] or f"verdict {run.verdict}"
            lines.append(f"  {level:<11} {state}  ({run.report})")
        lines.append("")
        lines.append(f"{'file':<26} {'sha256':<64} {'status':<8} check")
        for target, digest, status, check in self.rows:
            lines.append(f"{target:<26} {digest:<64} {status:<8} {check}")
        os.makedirs(self.out, exist_ok=True)
        with open(os.path.join(self.out, "record.txt"), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return not refused and not any(problems.values())


def append(out, made):
    # views that other targets write into the hand-off folder, listed in its record
    lines = []
    for target, folder in made:
        files = []
        for base, _, names in os.walk(os.path.join(out, folder)):
            files.extend(os.path.join(base, name) for name in names)
        if not files:
            print(f"FAIL handoff: make {target} wrote nothing into {folder}/")
            return False
        for path in sorted(files):
            lines.append(f"{os.path.relpath(path, out):<26} {sha256(path):<64} {'ok':<8} made by make {target}")
    with open(os.path.join(out, "record.txt"), "a") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root")
    parser.add_argument("--flow")
    parser.add_argument("--signoff")
    parser.add_argument("--out", required=True)
    parser.add_argument("--made-by", nargs=2, action="append", metavar=("TARGET", "FOLDER"))
    args = parser.parse_args()

    if args.made_by:
        sys.exit(0 if append(args.out, args.made_by) else 1)
    if not (args.root and args.flow and args.signoff):
        parser.error("--root, --flow and --signoff are needed")
    handoff = Handoff(args)
    handoff.collect()
    if not handoff.write():
        print(f"FAIL handoff: a view or a run was refused, see {os.path.join(handoff.out, 'record.txt')}")
        sys.exit(1)
    print(f"handoff: every view checked, in {handoff.out}")


if __name__ == "__main__":
    main()
