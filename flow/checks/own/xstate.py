#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
SIMULATE = os.path.join(ROOT, "tools", "simulate.sh")
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.M | re.S)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\s*$", re.M | re.S)


# the kit models the regular threshold only, and the other two share its logic under their own names
def write_kit_models(folder, path):
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise OSError(f"no cell models in {folder}")
    primitives = {}
    modules = []
    for source in sources:
        with open(source) as file:
            text = file.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match[1], match[0])
        modules += [match[0] for match in MODULE.finditer(text)]
    with open(path, "w") as file:
        file.write("`timescale 1ns/10ps\n")
        file.write("\n".join(primitives.values()) + "\n")
        for flavor in ("R", "L", "SL"):
            for module in modules:
                file.write(re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{flavor}", module, flags=re.M) + "\n")


def simulate(name, bench, files, build, threads, kit_models):
    started = time.time()
    label = name.replace(" ", "_")
    missing = [pattern for pattern in files if not glob.glob(pattern)]
    files = [os.path.abspath(path) for pattern in files for path in sorted(glob.glob(pattern))]
    missing += [path for path in files if not os.path.isfile(path)]
    if missing:
        return False, f"missing {', '.join(missing)}"
    if kit_models:
        models = os.path.abspath(os.path.join(build, f"{label}_cells.v"))
        try:
            write_kit_models(kit_models, models)
        except OSError as error:
            return False, str(error)
        files.append(models)

    log = os.path.join(build, f"{label}.log")
    with open(log, "w") as file:
        try:
            status = subprocess.run([SIMULATE, bench, str(threads)] + files, stdout=file,
                                    stderr=subprocess.STDOUT, cwd=build, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = str(error)
    with open(log) as file:
        lines = file.read().splitlines()

    figures = next((line for line in lines if line.startswith("XSTATE edges")), None)
    passed = status == 0 and figures is not None and "XSTATE PASS" in lines
    if figures is None:
        return False, f"no result (exit {status}), see {log}"
    values = dict(re.findall(r"(\w+) (\d+)", figures))
    start = "unknown" if values.get("unknown_start") == "1" else "known"
    detail = (f"{values['checked']} edges checked after reset, {values['unknown']} with an unknown control "
              f"output, {values['records']} records, {start} data at the first edge, {time.time() - started:.1f} s")
    if not passed:
        detail += f", exit {status}, see {log}"
        first = next((line for line in lines if re.search(r"\berror\b", line, re.I)), None)
        if first:
            detail += f"\n  {first}"
    return passed, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "BENCH", "FILES"),
                        help="a run: its name, the bench's top module and its files or patterns, separated by spaces")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--kit-models", help="folder of the kit's cell models")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    passed = True
    names = []
    for name, bench, files in arguments.run:
        ok, detail = simulate(name, bench, files.split(), arguments.build, arguments.threads, arguments.kit_models)
        print(f"{name}: {detail}")
        passed = passed and ok
        names.append(f"{name} {'ok' if ok else 'failed'}")
    verdict = "no unknown control output after reset" if passed else "unknown control outputs or a failed run"
    print(f"{'PASS' if passed else 'FAIL'} xstate: {verdict} ({', '.join(names)})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
