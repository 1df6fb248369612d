"""Compares two GDS files record by record, dates aside.

usage: gds_compare.py A.gds B.gds

Streams both files' records in order and counts those that differ. BGNLIB and
BGNSTR records carry the dates the file and each cell were written, so those
are counted apart; the files are the same layout when no other record
differs and both have the same records. Exit 1 otherwise.
"""

import sys


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    at = 0
    while at < len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4:
            sys.exit(f"gds_compare: unread record at byte {at} of {path}")
        yield data[at + 2], data[at:at + length]
        at += length


if len(sys.argv) != 3:
    sys.exit(__doc__)
first, second = records(sys.argv[1]), records(sys.argv[2])
count = dates = other = 0
while True:
    a = next(first, None)
    b = next(second, None)
    if a is None or b is None:
        if a is not None or b is not None:
            other += 1
        break
    count += 1
    if a[1] != b[1]:
        if a[0] == b[0] and a[0] in (0x01, 0x05):
            dates += 1
        else:
            other += 1
print(f"gds_compare: {count} records, {dates} date records differ, {other} other records differ")
sys.exit(1 if other else 0)
