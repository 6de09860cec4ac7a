#!/usr/bin/env python3
import argparse
import sys

COLUMNS = ['tile', 'pin', 'direction', 'class', 'link', 'register', 'leg_ps', 'share_ps', 'budget_ps', 'margin_ps', 'note']


class Refused(Exception):
    pass


def number(text, path, line_number, column):
    try:
        return float(text)
    except ValueError:
        raise Refused(f'{path}:{line_number}: {column} {text!r} is no number')


def read_rows(path, budget):
    judged = []
    unpathed = []
    skipped = 0
    header_seen = False
    try:
        with open(path) as table:
            lines = table.read().split('\n')
    except OSError as error:
        raise Refused(f'{path}: {error.strerror}')
    if lines and lines[-1] == '':
        lines.pop()
    for line_number, line in enumerate(lines, 1):
        if line.startswith('#'):
            continue
        fields = line.split('\t')
        if len(fields) != len(COLUMNS):
            raise Refused(f'{path}:{line_number}: {len(fields)} fields, {len(COLUMNS)} expected')
        if not header_seen:
            if fields != COLUMNS:
                raise Refused(f'{path}:{line_number}: header {" ".join(fields)}, expected {" ".join(COLUMNS)}')
            header_seen = True
            continue
        row = dict(zip(COLUMNS, fields))
        if any(value == '' for value in fields):
            raise Refused(f'{path}:{line_number}: empty field')
        if row['direction'] not in ('input', 'output'):
            raise Refused(f'{path}:{line_number}: direction {row["direction"]!r}')
        if number(row['budget_ps'], path, line_number, 'budget_ps') != budget:
            raise Refused(f'{path}:{line_number}: budget {row["budget_ps"]} ps, the run gives {budget:g} ps')
        row['name'] = f'{row["tile"]}/{row["pin"]}'
        if row['share_ps'] == '-':
            if row['note'] == '-':
                raise Refused(f'{path}:{line_number}: {row["name"]} is skipped without a reason')
            skipped += 1
        elif row['share_ps'] == 'none':
            unpathed.append(row)
        else:
            row['leg'] = number(row['leg_ps'], path, line_number, 'leg_ps')
            row['share'] = number(row['share_ps'], path, line_number, 'share_ps')
            margin = number(row['margin_ps'], path, line_number, 'margin_ps')
            if abs(budget - row['share'] - margin) > 0.15:
                raise Refused(f'{path}:{line_number}: margin {row["margin_ps"]} ps is not budget less share')
            judged.append(row)
    if not header_seen:
        raise Refused(f'{path}: no header')
    if not judged:
        raise Refused(f'{path}: no pin judged')
    return judged, unpathed, skipped


def main():
    parser = argparse.ArgumentParser(description='Judge the top\'s share of each tile port path against its budget.')
    parser.add_argument('table', help='pin table written by scripts/check_budgets.tcl')
    parser.add_argument('--budget', type=float, required=True, help='top\'s share of the period, ps')
    arguments = parser.parse_args()

    try:
        judged, unpathed, skipped = read_rows(arguments.table, arguments.budget)
    except Refused as refusal:
        print(f'check_budgets: FAIL {refusal}')
        return 1

    budget = arguments.budget
    if unpathed:
        row = unpathed[0]
        print(f'check_budgets: FAIL {row["name"]}: no path, and not skipped ({len(unpathed)} such pins)')
        return 1

    over = [row for row in judged if row['share'] > budget]
    worst = max(judged, key=lambda row: row['share'])
    ends = f'from {worst["register"]}' if worst['direction'] == 'input' else f'to {worst["register"]}'
    if over:
        print(f'check_budgets: FAIL {worst["name"]}: share {worst["share"]:.1f} ps, over the {budget:g} ps budget by '
              f'{worst["share"] - budget:.1f} ps, leg {worst["leg"]:.1f} ps {ends} ({len(over)} of {len(judged)} pins over)')
        return 1
    print(f'check_budgets: PASS {len(judged)} pins within the {budget:g} ps budget, {skipped} skipped, worst share '
          f'{worst["share"]:.1f} ps at {worst["name"]} {ends}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
