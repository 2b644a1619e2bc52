"""Committed case files"""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def test_cases_match_the_generator():
    run = subprocess.run([sys.executable, str(ROOT / "tools" / "gen_cases.py"), "--check"],
                         capture_output=True, text=True, timeout=600)
    assert run.returncode == 0, run.stdout[-2000:] + run.stderr[-2000:]
    assert "CHECK PASS" in run.stdout
