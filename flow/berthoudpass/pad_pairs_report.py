# Abutting pad pairs that break rules
# Run as: python3 pad_pairs_report.py LYRDB PAIR_LIST
import collections
import re
import sys

import klayout.rdb as rdb

ROW_UM = 400.0

if len(sys.argv) != 3:
    sys.exit("usage: pad_pairs_report.py LYRDB PAIR_LIST")
pairs = {}
for line in open(sys.argv[2]):
    row, left, right = line.split()
    pairs[int(row)] = (left, right)
database = rdb.ReportDatabase("")
database.load(sys.argv[1])

# Name each marker's pair by its row
rules = collections.defaultdict(set)
for item in database.each_item():
    rule = database.category_by_id(item.category_id()).name()
    for value in item.each_value():
        numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*", value.to_s())]
        if len(numbers) >= 2:
            rules[rule].add(int(min(numbers[1::2]) // ROW_UM))
clashes = collections.defaultdict(set)
for rule, rows in rules.items():
    for row in rows:
        clashes[pairs[row]].add(rule)
for (left, right), names in sorted(clashes.items()):
    print(f"{left} {right}: {' '.join(sorted(names))}")
print(f"pad_pairs_report: {len(clashes)} of {len(pairs)} pairs break a rule")
