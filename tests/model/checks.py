# ==============================================================================
# checks.py    Check registry and runner for the model tests
# ==============================================================================

import argparse
import os
import sys
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import skiff_model as model

CHECKS = []


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="give every check its bad input")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design description of the part, which gives its butterfly count")
    return parser.parse_known_args()[0]


# Butterfly count of the part under test
BUTTERFLIES = model.butterflies(arguments().design)


def check(function):
    CHECKS.append(function)
    return function


def main():
    """Runs every check; with --bad, every check gets its bad input and must fail."""
    bad = arguments().bad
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
    print(f"{len(CHECKS) - wrong} of {len(CHECKS)} checks behaved as required on {mode} "
          f"(BUTTERFLIES {BUTTERFLIES})")
    return 1 if wrong else 0
