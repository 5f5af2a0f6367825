import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: reroute_report.py REPORT FIRST_REPORT ATTEMPTS")
    report_path, first_path, attempts_path = sys.argv[1:]
    with open(report_path) as handle:
        report = json.load(handle)
    with open(first_path) as handle:
        first = json.load(handle)
    with open(attempts_path) as handle:
        attempts = json.load(handle)
    if not isinstance(attempts, list) or not isinstance(report.get("antennas"), list):
        sys.exit(f"{attempts_path} or {report_path} does not hold the expected lists")

    last = {}
    for attempt in attempts:
        last[attempt["net"]] = attempt

    # a net left open names its failed reroute, or why none was tried
    for entry in report["antennas"]:
        if entry.get("fix") != "none":
            continue
        attempt = last.get(entry["net"])
        if attempt is None:
            entry["reroute"] = "not tried"
        elif attempt["result"] == "kept":
            entry["reroute"] = "kept, but the net still breaks the rule"
        else:
            entry["reroute"] = f"failed after {attempt['attempt']} attempts: {attempt['reason']}"

    # violations of the input that a kept reroute cleared are no longer seen by the final plan
    listed = {(entry["net"], entry["inst"], entry["pin"], entry["layer"], entry["check"]) for entry in report["antennas"]}
    for entry in first.get("antennas", []):
        attempt = last.get(entry["net"])
        key = (entry["net"], entry["inst"], entry["pin"], entry["layer"], entry["check"])
        if attempt is not None and attempt["result"] == "kept" and key not in listed:
            report["antennas"].append(dict(entry, fix="reroute", reason=None))

    report["reroutes"] = attempts
    temporary = report_path + ".partial"
    with open(temporary, "w") as handle:
        json.dump(report, handle, indent=2)
        handle.write("\n")
    os.replace(temporary, report_path)


main()
