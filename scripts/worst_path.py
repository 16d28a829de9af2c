"""Prints the path with the least slack from an OpenSTA path report."""
import re
import sys


def paths(text):
    starts = [match.start() for match in re.finditer(r"^Startpoint:", text, re.M)]
    for begin, end in zip(starts, starts[1:] + [len(text)]):
        block = text[begin:end].rstrip()
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            sys.exit(f"FAIL no slack line in the path at offset {begin} of {sys.argv[1]}")
        yield float(slack.group(1)), block


report = open(sys.argv[1]).read()
found = list(paths(report))
if not found:
    sys.exit(f"FAIL no path in {sys.argv[1]}")
print(min(found, key=lambda item: item[0])[1])
