"""Closing lines shared by the flow test drivers."""

import sys


def stop_on_failures(failures, tally=None):
    """Prints each failure and exits 1 when there is any, after the tally line if one is given."""
    for line in failures:
        print(f"FAIL: {line}")
    if failures:
        if tally:
            print(tally)
        sys.exit(1)
