"""Compare the slacks of the block's own constraints with those of the hand-off SDC, mode by mode and corner by corner."""

import argparse
import sys
from pathlib import Path


def read_figures(path, side, mode, corner):
    """The worst setup and hold and every endpoint slack of one session, or the reason they can't be read."""
    if not path.is_file():
        return None, f"no figures from the {side} session ({path.name} missing)"
    header = {}
    endpoints = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] in ("side", "mode", "corner") and len(words) == 2:
                header[words[0]] = words[1]
            elif words[0] in ("setup", "hold") and len(words) == 2:
                header[words[0]] = float(words[1])
            elif words[0] == "endpoint" and len(words) == 4 and words[1] in ("max", "min"):
                endpoints[(words[1], words[2])] = float(words[3])
            else:
                raise ValueError
        except (IndexError, ValueError):
            return None, f"unread line {number} in {path.name}: {line!r}"
    expected = {"side": side, "mode": mode, "corner": corner}
    for key, value in expected.items():
        if header.get(key) != value:
            return None, f"{path.name} is for {key} {header.get(key)}, not {value}"
    if "setup" not in header or "hold" not in header or not endpoints:
        return None, f"{path.name} lacks the worst slacks or the endpoints"
    return (header["setup"], header["hold"], endpoints), None


def compare(check_dir, mode, corner, tolerance):
    """One PASS or FAIL line for a mode and corner."""
    block, problem = read_figures(check_dir / f"block_{mode}_{corner}.txt", "block", mode, corner)
    handoff = None
    if not problem:
        handoff, problem = read_figures(check_dir / f"handoff_{mode}_{corner}.txt", "handoff", mode, corner)
    if problem:
        return False, f"handoff_check: FAIL {mode} {corner}, {problem}"

    block_setup, block_hold, block_endpoints = block
    handoff_setup, handoff_hold, handoff_endpoints = handoff
    figures = (f"setup {block_setup:+.2f} ps with the constraints and {handoff_setup:+.2f} ps resolved, "
               f"hold {block_hold:+.2f} and {handoff_hold:+.2f} ps")
    misses = []
    if abs(block_setup - handoff_setup) > tolerance:
        misses.append("the worst setup differs")
    if abs(block_hold - handoff_hold) > tolerance:
        misses.append("the worst hold differs")

    only_block = block_endpoints.keys() - handoff_endpoints.keys()
    only_handoff = handoff_endpoints.keys() - block_endpoints.keys()
    if only_block or only_handoff:
        example = sorted(only_block or only_handoff)[0]
        misses.append(f"{len(only_block)} endpoint checks only with the constraints and {len(only_handoff)} only "
                      f"resolved (such as {example[1]} {example[0]})")
    shared = block_endpoints.keys() & handoff_endpoints.keys()
    differences = sorted(((abs(block_endpoints[key] - handoff_endpoints[key]), key) for key in shared), reverse=True)
    largest = differences[0][0] if differences else 0.0
    outside = [item for item in differences if item[0] > tolerance]
    if outside:
        difference, (check, name) = outside[0]
        misses.append(f"{len(outside)} of {len(shared)} endpoint slacks differ by more than {tolerance} ps, most at "
                      f"{name} ({check}, {block_endpoints[(check, name)]:+.2f} against "
                      f"{handoff_endpoints[(check, name)]:+.2f} ps)")
    if misses:
        return False, f"handoff_check: FAIL {mode} {corner}, {figures}; " + "; ".join(misses)
    return True, (f"handoff_check: PASS {mode} {corner}, {figures}, {len(shared)} endpoint slacks within "
                  f"{largest:.2f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check_dir", type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.5)
    arguments = parser.parse_args()

    passed = True
    for mode in arguments.modes:
        for corner in arguments.corners:
            result, line = compare(arguments.check_dir, mode, corner, arguments.tolerance)
            print(line)
            passed = passed and result
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
