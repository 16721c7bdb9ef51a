import sys

# the sustained run's window, as the bench printed it, against sign-off's [power] table, in ps
log, expected = sys.argv[1], [int(value) for value in sys.argv[2:4]]
printed = {}
with open(log) as file:
    for line in file:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] in ("workload_from_ns", "workload_to_ns"):
            printed[fields[1]] = round(float(fields[2]) * 1000)
window = [printed.get("workload_from_ns"), printed.get("workload_to_ns")]
if window != expected:
    print(f"FAIL power_ratio: the workload's window in {log} is {window} ps, the [power] table's {expected} ps")
    sys.exit(1)
print(f"workload window {window[0]} to {window[1]} ps, as in the [power] table")
