# ==============================================================================
# checks.py    Check registry and runner for the model tests
# ==============================================================================

import os
import sys
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def main():
    """Runs every check; with --bad, every check gets its bad input and must fail."""
    bad = "--bad" in sys.argv[1:]
    wrong = 0
    for function in CHECKS:
        try:
            function(bad)
            outcome = "passed"
        except AssertionError as error:
            outcome = f"failed: {error}"
        except Exception:
            outcome = "crashed: " + traceback.format_exc().strip().splitlines()[-1]
        expected = outcome.startswith("failed") if bad else outcome == "passed"
        wrong += not expected
        print(f"{'ok ' if expected else 'BAD'} {function.__name__:<28} {outcome}")
    mode = "bad inputs" if bad else "good inputs"
    print(f"{len(CHECKS) - wrong} of {len(CHECKS)} checks behaved as required on {mode}")
    return 1 if wrong else 0
