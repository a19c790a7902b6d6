#!/usr/bin/env python3
# ---------------------------------------------------------------
# model_checks.py  Input check tables of a model, read and replaced
# ---------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


class ModelError(Exception):
    pass


def templates(text):
    found = {}
    pattern = (r'lu_table_template\((\w+)\) \{\s*variable_1 : (\w+);\s*variable_2 : (\w+);'
               r'\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);')
    for match in re.finditer(pattern, text):
        name, first, second, index_1, index_2 = match.groups()
        found[name] = (first, second, index_1.split(","), index_2.split(","))
    return found


# Each input pin with its check groups: (start, end) of the pin's text
def input_pins(text):
    pins = []
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{\n      direction : input;', text):
        end = text.find("\n    }\n", match.end())
        if end < 0:
            raise ModelError(f"pin {match.group(1)} has no end")
        pins.append((match.group(1), match.start(), end))
    return pins


def check_groups(body):
    groups = []
    for match in re.finditer(r'timing\(\) \{\s*related_pin : "(\w+)";\s*timing_type : (\w+);', body):
        if match.group(2) not in CHECKS:
            continue
        end = body.find("\n      }", match.end())
        if end < 0:
            end = len(body)
        groups.append((match.group(1), CHECKS[match.group(2)], match.end(), end))
    return groups


def table_pattern(side):
    return re.compile(r'(%s_constraint\((\w+)\) \{\s*values\()(.*?)(\);)' % side, re.S)


# ---------------------------------------------------------------
# Grid: the index points of every input's checks
# ---------------------------------------------------------------
def write_grid(model, out):
    text = Path(model).read_text()
    known = templates(text)
    lines = []
    kept = []
    for name, start, end in input_pins(text):
        body = text[start:end]
        clocks = set()
        indexes = set()
        for clock, _, group_start, group_end in check_groups(body):
            clocks.add(clock)
            for side in ("rise", "fall"):
                for match in table_pattern(side).finditer(body[group_start:group_end]):
                    template = known.get(match.group(2))
                    if not template or template[0] != "related_pin_transition" \
                            or template[1] != "constrained_pin_transition":
                        raise ModelError(f"{model}: pin {name} has an unexpected template {match.group(2)}")
                    indexes.add((",".join(template[2]), ",".join(template[3])))
        if not clocks:
            continue
        # A pin timed against both clocks keeps the writer's tables
        if len(clocks) > 1:
            kept.append(name)
            continue
        if len(indexes) != 1:
            raise ModelError(f"{model}: pin {name} has {len(indexes)} grids")
        index_1, index_2 = indexes.pop()
        lines.append("\t".join([name, clocks.pop(), index_1, index_2]))
    if not lines:
        raise ModelError(f"{model}: no input checks")
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"model_checks grid: {len(lines)} inputs, writer's tables kept on {' '.join(kept) or 'none'}")


# ---------------------------------------------------------------
# Apply: the timer's tables in place of the writer's
# ---------------------------------------------------------------
def value_text(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def read_figures(path):
    figures = {}
    for count, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 7:
            raise ModelError(f"{path}:{count}: unparsed line: {line}")
        name, row, column = fields[0], int(fields[1]), int(fields[2])
        for key, field in zip((("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")), fields[3:]):
            if field == "-":
                continue
            figures.setdefault((name,) + key, {})[(row, column)] = float(field)
    return figures


def apply(model, figures_path, out, report_ps, checks):
    text = Path(model).read_text()
    figures = {key: table for key, table in read_figures(figures_path).items() if key[1] in checks}
    pieces = []
    last = 0
    replaced = 0
    moved = []
    for name, start, end in input_pins(text):
        body = text[start:end]
        new_body = []
        body_last = 0
        for _, check, group_start, group_end in check_groups(body):
            for side in ("rise", "fall"):
                table = figures.get((name, check, side))
                if table is None:
                    continue
                match = table_pattern(side).search(body, group_start, group_end)
                if not match:
                    raise ModelError(f"{model}: pin {name} has no {check} {side} table")
                rows = [[float(value) for value in row.split(",")]
                        for row in re.findall(r'"([^"]*)"', match.group(3))]
                if len(table) != len(rows) * len(rows[0]):
                    raise ModelError(f"{figures_path}: {name} {check} {side} has {len(table)} of "
                                     f"{len(rows) * len(rows[0])} points")
                worst = max(abs(table[(i, j)] - rows[i][j]) for i in range(len(rows)) for j in range(len(rows[0])))
                if worst > report_ps:
                    moved.append((worst, f"{name} {check} {side}", rows[0][0], table[(0, 0)]))
                lines = ",\\\n ".join('"' + ",".join(value_text(table[(i, j)]) for j in range(len(rows[0]))) + '"'
                                      for i in range(len(rows)))
                new_body.append(body[body_last:match.start(3)])
                new_body.append(lines)
                body_last = match.end(3)
                replaced += 1
        new_body.append(body[body_last:])
        pieces.append(text[last:start])
        pieces.append("".join(new_body))
        last = end
    pieces.append(text[last:])
    Path(out).write_text("".join(pieces))
    for worst, where, before, after in sorted(moved, reverse=True):
        print(f"model_checks moved {where} by up to {worst:.2f} ps ({before:g} to {after:g} at the first index)")
    print(f"model_checks apply: {replaced} tables from the timer, {len(moved)} moved by more than {report_ps:g} ps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    grid = commands.add_parser("grid")
    grid.add_argument("model")
    grid.add_argument("out")
    replace = commands.add_parser("apply")
    replace.add_argument("model")
    replace.add_argument("figures")
    replace.add_argument("out")
    replace.add_argument("--report-ps", type=float, default=1.0)
    replace.add_argument("--checks", default="setup,hold")
    arguments = parser.parse_args()
    try:
        if arguments.command == "grid":
            write_grid(arguments.model, arguments.out)
        else:
            apply(arguments.model, arguments.figures, arguments.out, arguments.report_ps,
                  arguments.checks.split(","))
    except (ModelError, OSError, ValueError) as error:
        print(f"model_checks FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
