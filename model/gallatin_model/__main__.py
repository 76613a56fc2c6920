import argparse
import sys
from pathlib import Path

from .arith import Record, Table, Values, evaluate
from .cases import arith_lines, check_lines


def write_cases(directory):
    directory.mkdir(parents=True, exist_ok=True)
    lines = arith_lines()
    path = directory / "arith_corners.txt"
    path.write_text("\n".join(lines) + "\n")
    vectors = sum(1 for line in lines if not line.startswith("#"))
    print(f"{path}: {vectors} vectors")


def check_cases(path):
    vectors, bad = check_lines(path.read_text().splitlines())
    for number in bad[:20]:
        print(f"{path}:{number}: does not match the model")
    print(f"{path}: {vectors} vectors, {len(bad)} mismatches")
    return 1 if bad or not vectors else 0


def show(arguments):
    record = Record.unpack(int(arguments.record, 16))
    values = Values.from_tick(int(arguments.tick, 16))
    table = Table.from_words(int(arguments.exponents, 16), int(arguments.shifts, 16),
                             int(arguments.tolerance, 16))
    result = evaluate(record, values, table)
    print(f"record    {record}")
    print(f"values    {values}")
    print(f"table     {table}")
    print(f"moves     dS {result.moves[0]} dV {result.moves[1]} dT {result.moves[2]} m {result.m}")
    print(f"sum       {result.total} ({result.total / 2 ** 32:.6f})")
    print(f"theo      {result.theo}")
    print(f"bound     {result.bound} over {int(result.over)}")


def main():
    parser = argparse.ArgumentParser(prog="gallatin_model")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the arithmetic vectors")
    cases.add_argument("directory", type=Path)
    check = commands.add_parser("check", help="recompute a vector file")
    check.add_argument("path", type=Path)
    one = commands.add_parser("theo", help="evaluate one record against one tick")
    one.add_argument("record", help="256-bit record, hex")
    one.add_argument("tick", help="64-bit tick word, hex")
    one.add_argument("exponents", help="EXPONENTS register, hex")
    one.add_argument("shifts", help="SHIFTS register, hex")
    one.add_argument("tolerance", help="TOLERANCE register, hex")
    arguments = parser.parse_args()

    if arguments.command == "cases":
        write_cases(arguments.directory)
        return 0
    if arguments.command == "check":
        return check_cases(arguments.path)
    show(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
