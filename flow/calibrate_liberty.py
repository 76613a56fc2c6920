#!/usr/bin/env python3

import re
import sys


def interpolate(index, values, load):
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",")]


# write_timing_model leaves out the SDC's timing derates and the wire of each
# output net, so its arcs lie below flat timing. Each setup and hold value
# becomes the flat value, and each clock-to-output table moves by the
# difference at the port's load, which keeps the model's slope over the load.
# Transition tables and clock tree arcs stay as written.
def main():
    if len(sys.argv) != 4:
        sys.exit("usage: calibrate_liberty.py MODEL FLAT OUT")
    model, flat_file, out = sys.argv[1:4]
    clock_of = {}
    constraint = {}
    output = {}
    with open(flat_file) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "clock" and len(fields) == 3:
                clock_of[fields[1]] = fields[2]
            elif fields[0] == "constraint" and len(fields) == 7:
                constraint[tuple(fields[1:6])] = float(fields[6])
            elif fields[0] == "output" and len(fields) == 7:
                output[tuple(fields[1:5])] = (float(fields[5]), float(fields[6]))
            else:
                sys.exit(f"unreadable line in {flat_file}: {line.rstrip()}")

    templates = {}
    stack = []
    pin = related = timing_type = kind = template = None
    index = None
    changed = []
    unmatched = []
    lines = open(model).read().split("\n")
    result = []
    for line in lines:
        text = line.strip()
        opening = re.match(r'^(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{$', text)
        if opening:
            group, name = opening.groups()
            stack.append(group)
            if group == "pin":
                pin = name
            elif group == "timing":
                related = timing_type = None
            elif group == "lu_table_template":
                template = name
            elif group in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall",
                           "rise_transition", "fall_transition"):
                kind = group
                index = templates.get(name)
            result.append(line)
            continue
        if text == "}":
            stack.pop()
            result.append(line)
            continue
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;?$', text)
        if attribute and stack and stack[-1] == "timing":
            key, value = attribute.groups()
            if key == "related_pin":
                related = value
            elif key == "timing_type":
                timing_type = value
        if attribute and stack and stack[-1] == "library" and attribute.group(1) == "comment":
            line = line.replace('";', ', port arcs set to flat timing with derates at the SDC\'s load";')
        table = re.match(r'^(\s*)(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;$', line)
        if table and stack:
            indent, key, body = table.groups()
            if stack[-1] == "lu_table_template" and key == "index_1":
                templates[template] = numbers(body)
            elif key == "index_1":
                index = numbers(body)
            elif key == "values" and stack[-1] in ("rise_constraint", "fall_constraint"):
                check = {"setup_rising": "setup", "hold_rising": "hold"}.get(timing_type)
                rf = "rise" if kind == "rise_constraint" else "fall"
                arc = (pin, clock_of.get(related, ""), "^", check, rf)
                if arc in constraint and len(numbers(body)) == 1:
                    before = numbers(body)[0]
                    after = constraint[arc]
                    changed.append((after - before, " ".join(arc)))
                    line = f'{indent}values("{after:.5f}");'
                else:
                    unmatched.append(" ".join(str(part) for part in arc))
            elif key == "values" and stack[-1] in ("cell_rise", "cell_fall") and timing_type == "rising_edge":
                rf = "rise" if kind == "cell_rise" else "fall"
                arc = (pin, clock_of.get(related, ""), "^", rf)
                values = numbers(body)
                if arc in output and index and len(index) == len(values):
                    flat, load = output[arc]
                    offset = flat - interpolate(index, values, load)
                    changed.append((offset, " ".join(arc) + " clock-to-output"))
                    shifted = ", ".join(f"{value + offset:.5f}" for value in values)
                    line = f'{indent}values("{shifted}");'
                else:
                    unmatched.append(" ".join(arc) + " clock-to-output")
        result.append(line)

    with open(out, "w") as target:
        target.write("\n".join(result))
    changed.sort()
    print(f"{len(changed)} arcs set to flat timing, {len(unmatched)} left as written")
    if changed:
        print(f"changes from {changed[0][0]:.2f} ps ({changed[0][1]}) "
              f"to {changed[-1][0]:.2f} ps ({changed[-1][1]})")
    for arc in unmatched[:20]:
        print(f"left as written: {arc}")


if __name__ == "__main__":
    main()
