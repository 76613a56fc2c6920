#!/usr/bin/env python3
# Worst functional-mode slack of each port group at SS and FF, read from the
# sign-off timing tables (OUT/timing/func/CORNER/sta.tsv), in ps. An input's
# slack is that of the worst endpoint whose worst path starts at the port.

import re
import sys

GROUPS = [
    ("tick_valid, tick_data", "in", r"tick_valid|tick_data\[\d+\]"),
    ("tick_ready", "out", r"tick_ready"),
    ("theo outputs", "out", r"theo_(valid|series|value|bound)\[\d+\]"),
    ("reprice_req_ready", "in", r"reprice_req_ready"),
    ("reprice request outputs", "out", r"reprice_req_(valid|series\[\d+\]|bound\[\d+\])"),
    ("reprice result inputs", "in", r"reprice_res_(valid|series\[\d+\]|record\[\d+\])"),
    ("reprice_res_ready", "out", r"reprice_res_ready"),
    ("AHB-Lite inputs", "in", r"hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready"),
    ("AHB-Lite outputs", "out", r"hreadyout|hresp|hrdata\[\d+\]"),
]


def worst(path, corner):
    result = {}
    with open(f"{path}/timing/func/{corner}/sta.tsv") as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"unreadable slack line: {line.rstrip()}")
            kind, slack, endpoint, startpoint = fields[2], float(fields[4]) * 1000, fields[5], fields[6]
            for name, direction, pattern in GROUPS:
                if direction == "in" and kind in ("setup", "hold"):
                    port = startpoint
                elif direction == "out" and kind in ("output setup", "output hold"):
                    port = endpoint
                else:
                    continue
                if re.fullmatch(pattern, port):
                    check = "setup" if kind.endswith("setup") else "hold"
                    key = (name, check)
                    result[key] = min(result.get(key, slack), slack)
    return result


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: port_slack.py SIGNOFF_OUT")
    slow = worst(sys.argv[1], "SS")
    fast = worst(sys.argv[1], "FF")
    print(f"{'ports':28s} {'setup SS':>9s} {'setup FF':>9s} {'hold SS':>9s} {'hold FF':>9s}")
    for name, direction, pattern in GROUPS:
        figures = []
        for check in ("setup", "hold"):
            for corner in (slow, fast):
                if (name, check) not in corner:
                    sys.exit(f"no {check} path for {name}")
                figures.append(corner[(name, check)])
        print(f"{name:28s} {figures[0]:+9.1f} {figures[1]:+9.1f} {figures[2]:+9.1f} {figures[3]:+9.1f}")


if __name__ == "__main__":
    main()
