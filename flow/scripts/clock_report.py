#!/usr/bin/env python3

import argparse
import os
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def measure(corner, mode, args):
    log = Path(args.logs) / f"clock_{corner}_{mode}.log"
    env = dict(os.environ, CLOCK_CORNER=corner, CLOCK_MODE=mode, CLOCK_DEF=args.def_file,
               CLOCK_SPEF=args.spef.replace("CORNER", corner), QT_QPA_PLATFORM="offscreen")
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", args.script],
                                env=env, stdout=out, stderr=subprocess.STDOUT).returncode
    pins = []
    for line in log.read_text().splitlines():
        if line.startswith("pin "):
            pins.append(line.split())
    return corner, mode, status, log, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="path with CORNER in place of ss, tt or ff")
    parser.add_argument("--script", default="flow/scripts/clock_report.tcl")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--slew-limit", type=float, required=True)
    parser.add_argument("--insertion", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--skew", type=float, required=True)
    parser.add_argument("--judged-corner", default="ss")
    args = parser.parse_args()

    failed = []
    outside = []
    jobs = [(corner, mode) for corner in args.corners for mode in args.modes]
    with ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(lambda job: measure(*job, args), jobs))

    for corner, mode, status, log, pins in results:
        label = f"{corner} {mode}"
        if status != 0 or not pins:
            failed.append(f"{label}: the timing session failed ({log})")
            continue
        slews = [(float(pin[4]), pin[3]) for pin in pins]
        worst, worst_pin = max(slews)
        over = [(slew, name) for slew, name in slews if slew > args.slew_limit]
        print(f"corner {label}: {sum(1 for pin in pins if pin[2] != 'port')} clock tree pins, "
              f"worst slew {worst:.3f} ns at {worst_pin}")
        for slew, name in sorted(over, reverse=True)[:10]:
            failed.append(f"{label}: slew {slew:.3f} ns at {name} over {args.slew_limit} ns")
        if len(over) > 10:
            failed.append(f"{label}: {len(over) - 10} more pins over the slew limit")

        for clock in ("clk_sym", "clk_fab"):
            ports = [pin for pin in pins if pin[1] == clock and pin[2] == "port" and len(pin) >= 7]
            if len(ports) != 1:
                failed.append(f"{label}: no arrival at the {clock} pin")
                continue
            start = (float(ports[0][5]) + float(ports[0][6])) / 2
            edge = float(ports[0][4])
            sinks = {}
            for pin in pins:
                if pin[1] == clock and pin[2] == "sink" and len(pin) >= 7:
                    sinks[pin[3]] = (float(pin[5]) + float(pin[6])) / 2 - start
            if not sinks:
                failed.append(f"{label}: {clock} reaches no sink")
                continue
            values = list(sinks.values())
            low, high, mean = min(values), max(values), statistics.mean(values)
            macros = [value for name, value in sinks.items() if "u_macro/" in name]
            print(f"clock {label} {clock}: {len(values)} sinks, insertion from the pin min {low:.3f} max {high:.3f} "
                  f"mean {mean:.3f} ns at a {edge:.3f} ns edge, skew {high - low:.3f} ns"
                  + (f", SRAM clock pins {min(macros):.3f} to {max(macros):.3f} ns" if macros else ""))
            # the top level balances its tree against the window, so every sink must lie in it
            if clock == "clk_sym" and corner == args.judged_corner:
                for name, value in sorted(sinks.items(), key=lambda item: item[1]):
                    if not args.insertion[0] <= value <= args.insertion[1]:
                        outside.append((label, name, value))
                if low < args.insertion[0] or high > args.insertion[1]:
                    failed.append(f"{label}: clk_sym sinks from {low:.3f} to {high:.3f} ns, outside "
                                  f"{args.insertion[0]} to {args.insertion[1]} ns at "
                                  f"{sum(1 for item in outside if item[0] == label)} sinks")
            if clock == "clk_sym" and high - low > args.skew:
                failed.append(f"{label}: clk_sym skew {high - low:.3f} ns over {args.skew} ns")

    low_limit, high_limit = args.insertion
    outside.sort(key=lambda item: max(low_limit - item[2], item[2] - high_limit), reverse=True)
    for label, name, value in outside[:20]:
        print(f"outside the window: {label} {name} {value:.3f} ns")
    for line in failed:
        print(f"FAIL {line}")
    if failed:
        sys.exit(1)
    print("PASS clock tree slew, insertion delay from the clock pins and skew")


if __name__ == "__main__":
    main()
