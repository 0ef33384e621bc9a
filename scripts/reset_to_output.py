#!/usr/bin/env python3
import argparse
import sys

PORTS = ("tx_out_valid", "cfg_ready", "rsp_valid")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        corner = path.rsplit("arrivals_func_", 1)[-1].removesuffix(".txt")
        times = {}
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if len(words) != 2:
                    sys.exit(f"{path}: unparsed line {line.rstrip()!r}")
                times[words[0]] = float(words[1])
        for port in PORTS:
            key = f"reset_to_{port}"
            if key not in times:
                sys.exit(f"{path}: no {key}")
            verdict = "ok" if times[key] <= args.limit else "OVER"
            failed |= verdict == "OVER"
            print(f"reset to output {args.level} {corner} {port} {times[key]:.3f} ns, limit {args.limit:.3f} ns {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
