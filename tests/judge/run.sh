#!/bin/sh
# JUDGE_TESTS=unit leaves out the tests that run openroad, klayout, yosys and signoff.
cd "$(dirname "$0")/../.." || exit 1
exec "${PYTHON_EXE:-/usr/bin/python3}" tests/judge/test_judge.py
