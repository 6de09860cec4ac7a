"""Cycle model of the register fields added in release 1.2.1 (doc/interface.rst, Register map)."""

EVENTS_OFFSET = 0x038
STATUS_OFFSET = 0x00C
ROW_READY_BIT = 16


class Events:
    """EVENTS.CLOG_FULL_SEEN, one clk cycle a step.

    clog_full is STATUS.CLOG_FULL in the cycle, and write_one is a word write
    to EVENTS with bit 0 at 1 that takes effect in the same cycle."""

    def __init__(self):
        self.seen = 0

    def reset(self):
        self.seen = 0

    def step(self, clog_full, write_one=False):
        kept = self.seen and not write_one
        self.seen = int(bool(kept or clog_full))
        return self.seen

    def read(self):
        return self.seen


def status_row_ready(clamp_release, reset_released):
    """STATUS.ROW_READY, from POWER's state: reset released and clamps opened."""
    return int(bool(clamp_release and reset_released)) << ROW_READY_BIT
