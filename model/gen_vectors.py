#!/usr/bin/env python3
"""Write the vector file of directed scenario A (carrier 0, three superframes) for the testbench."""

import argparse
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import sfa_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "tests" / "cases" / "scenario_a" / "scenario_a.hex")
    arguments = parser.parse_args()

    started = time.monotonic()
    superframes, words = model.scenario_a_words()
    expected = model.SCENARIO_A_SUPERFRAMES * model.scenario_a_config().sf_length * model.CU_CYCLES
    if len(words) != expected:
        print("error: %d words, expected %d" % (len(words), expected), file=sys.stderr)
        return 1

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.writelines("%012X\n" % word for word in words)

    summary = " | ".join("superframe %d: %s" % (n + 1, model.summarize(sf)) for n, sf in enumerate(superframes))
    print(summary)
    print("wrote %d lines to %s in %.1f s" % (len(words), arguments.out, time.monotonic() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
