import os

import pytest

KNOWN_MISSES = os.path.join(os.path.dirname(__file__), "..", "..", "..", "tests", "known_misses.txt")
PREFIX = "regmap."


def known_misses():
    misses = {}
    with open(KNOWN_MISSES) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.partition(":")
                if name.strip().startswith(PREFIX):
                    misses[name.strip()[len(PREFIX):]] = reason.strip()
    return misses


# A listed test still runs. Its failure is reported as a known miss, and a pass fails the
# run until the line is taken off the list.
def pytest_collection_modifyitems(items):
    misses = known_misses()
    for item in items:
        for name in (item.name, item.originalname):
            if name in misses:
                item.add_marker(pytest.mark.xfail(reason=misses[name], strict=True))
                break
