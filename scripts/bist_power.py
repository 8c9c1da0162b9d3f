import json
import sys


def power(folder):
    path = f"{folder}/report.json"
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        sys.exit(f"bist power: {path} cannot be read ({error})")
    check = report.get("checks", {}).get("power")
    if check is None:
        sys.exit(f"bist power: {path} has no power check")
    if check.get("status") != "pass":
        sys.exit(f"bist power: the power check in {path} is {check.get('status')}")
    figure = report.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)):
        sys.exit(f"bist power: {path} gives no power_mw")
    return float(figure)


if len(sys.argv) != 3:
    sys.exit("usage: bist_power.py WORKLOAD_RUN BIST_RUN")
workload = power(sys.argv[1])
bist = power(sys.argv[2])
print(f"bist power: BIST {bist:.2f} mW, sustained workload {workload:.2f} mW")
if bist >= workload:
    sys.exit(f"bist power: BIST draws {bist:.2f} mW, not less than the workload's {workload:.2f} mW")
print("bist power: pass")
