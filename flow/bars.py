#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser(description="Hold a judged block to every bar of its judge.json.")
parser.add_argument("judged")
parser.add_argument("--not-run", default="", help="comma list of bars that this run leaves out on purpose")
arguments = parser.parse_args()

try:
    with open(arguments.judged) as stream:
        result = json.load(stream)
    bars = result["bars"]
    failures = result["failures"]
except (OSError, ValueError, KeyError) as problem:
    sys.exit(f"bars: {arguments.judged} cannot be read: {problem}")

left_out = {name for name in arguments.not_run.split(",") if name}
passed = 0
failed = 0
for failure in failures:
    print(f"not measured  {failure['figure']}: {failure['reason']}")
    failed += 1
if not bars:
    print("no bar was judged")
    failed += 1
for name, bar in bars.items():
    expected = "not run" if name in left_out else "pass"
    if bar["status"] == expected:
        passed += 1
    else:
        failed += 1
    print(f"{bar['status']:<12}  {name}: {bar['text']}")

print(f"bars: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
