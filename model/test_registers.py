import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ufd_registers


class EventsTest(unittest.TestCase):
    def test_reset_value(self):
        events = ufd_registers.Events()
        self.assertEqual(events.read(), 0)

    def test_full_period_is_kept_after_the_log_drains(self):
        events = ufd_registers.Events()
        for clog_full in (0, 1, 0, 0):
            events.step(clog_full)
        self.assertEqual(events.read(), 1)

    def test_write_of_one_clears_once_drained(self):
        events = ufd_registers.Events()
        events.step(1)
        events.step(0, write_one=True)
        self.assertEqual(events.read(), 0)

    def test_write_of_one_while_full_keeps_the_bit(self):
        events = ufd_registers.Events()
        events.step(1)
        events.step(1, write_one=True)
        self.assertEqual(events.read(), 1)

    def test_write_of_zero_changes_nothing(self):
        events = ufd_registers.Events()
        events.step(1)
        events.step(0, write_one=False)
        self.assertEqual(events.read(), 1)

    def test_period_between_read_and_clearing_write_is_merged(self):
        events = ufd_registers.Events()
        events.step(1)
        self.assertEqual(events.read(), 1)
        for clog_full in (0, 1, 1, 0):
            events.step(clog_full)
        events.step(0, write_one=True)
        self.assertEqual(events.read(), 0)

    def test_reset_clears(self):
        events = ufd_registers.Events()
        events.step(1)
        events.reset()
        self.assertEqual(events.read(), 0)


class RowReadyTest(unittest.TestCase):
    def test_needs_both(self):
        self.assertEqual(ufd_registers.status_row_ready(1, 1), 1 << 16)
        self.assertEqual(ufd_registers.status_row_ready(1, 0), 0)
        self.assertEqual(ufd_registers.status_row_ready(0, 1), 0)


if __name__ == "__main__":
    unittest.main()
