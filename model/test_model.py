import unittest

import gen_cases as gen
import zse_model as m
from scenario import Row, Scenario


def bits(*columns):
    value = 0
    for column in columns:
        value |= 1 << column
    return value


class ScannerTest(unittest.TestCase):

    def test_few_strings(self):
        # Runs at 3..4, 10 and 20..23, and a gapped window at 40, 42, 43
        scan = m.scan_row(bits(3, 4, 10, 20, 21, 22, 23, 40, 42, 43))
        got = [(s.column, s.length, s.window) for s in scan.states]
        self.assertEqual(got, [(3, 2, 0b0011), (10, 1, 0b0001), (20, 4, 0b1111), (40, 1, 0b1101)])
        self.assertFalse(scan.scanner_overflow)
        self.assertFalse(scan.row_overflow)
        words = m.row_halfwords(7, scan)
        self.assertEqual(words[0], 0x8000 | (4 << 9) | 7)
        self.assertEqual(words[1], (3 << 6) | (1 << 4) | 0b0011)
        self.assertEqual(words[3], (20 << 6) | (3 << 4) | 0b1111)
        self.assertEqual(words[4], (40 << 6) | (0 << 4) | 0b1101)

    def test_long_run_is_two_states(self):
        scan = m.scan_row(bits(100, 101, 102, 103, 104, 105))
        got = [(s.column, s.length, s.window) for s in scan.states]
        self.assertEqual(got, [(100, 4, 0b1111), (104, 2, 0b0011)])

    def test_run_crossing_segment_boundary(self):
        scan = m.scan_row(bits(62, 63, 64, 65))
        got = [(s.column, s.length, s.window) for s in scan.states]
        self.assertEqual(got, [(62, 2, 0b0011), (64, 2, 0b0011)])
        # At 32 columns per scanner the boundary moves to 32
        scan = m.scan_row(bits(30, 31, 32), scan_cols=32)
        got = [(s.column, s.length, s.window) for s in scan.states]
        self.assertEqual(got, [(30, 2, 0b0011), (32, 1, 0b0001)])

    def test_top_column_of_bank(self):
        scan = m.scan_row(bits(254, 255))
        self.assertEqual([(s.column, s.length, s.window) for s in scan.states], [(254, 2, 0b0011)])

    def test_seven_strings_in_one_segment(self):
        scan = m.scan_row(bits(0, 5, 10, 15, 20, 25, 30))
        self.assertEqual([s.column for s in scan.states], [0, 5, 10, 15, 20, 25])
        self.assertTrue(scan.scanner_overflow)
        self.assertFalse(scan.row_overflow)
        header = m.row_halfwords(3, scan)[0]
        self.assertEqual(header, 0x8000 | 0x2000 | (6 << 9) | 3)

    def test_overflow_row_at_32_columns(self):
        # Seven strings inside one 32-column segment, four more in the next one
        columns = [0, 4, 8, 12, 16, 20, 24, 32, 40, 48, 56]
        scan = m.scan_row(bits(*columns), scan_cols=32)
        self.assertEqual([s.column for s in scan.states], [0, 4, 8, 12, 16, 20, 32, 40, 48])
        self.assertTrue(scan.scanner_overflow)
        self.assertTrue(scan.row_overflow)
        header = m.row_halfwords(9, scan)[0]
        self.assertEqual(header, 0x8000 | 0x4000 | 0x2000 | (9 << 9) | 9)
        # Strings eight apart never overflow a 32-column scanner
        scan = m.scan_row(bits(0, 8, 16, 24, 32, 40, 48, 64, 72, 80), scan_cols=32)
        self.assertFalse(scan.scanner_overflow)
        self.assertTrue(scan.row_overflow)

    def test_ten_states_in_a_row(self):
        columns = [0, 8, 16, 24, 32, 64, 72, 80, 88, 96]
        scan = m.scan_row(bits(*columns))
        self.assertEqual([s.column for s in scan.states], columns[:9])
        self.assertTrue(scan.row_overflow)
        self.assertFalse(scan.scanner_overflow)
        words = m.row_halfwords(511, scan)
        self.assertEqual(len(words), 10)
        self.assertEqual(words[0], 0x8000 | 0x4000 | (9 << 9) | 511)

    def test_merger_orders_by_scanner(self):
        scan = m.scan_row(bits(200, 3, 130, 70))
        self.assertEqual([s.column for s in scan.states], [3, 70, 130, 200])

    def test_mask(self):
        mask_words = [0] * 32
        mask_words[8 * 1 + 1] = 1 << 10          # bank 1, bank column 42
        mask = m.bank_mask(mask_words, 1)
        self.assertEqual(mask, 1 << 42)
        frame = m.BankFrame(1)
        frame.add_row(0, bits(40, 42), mask=mask)
        self.assertEqual(frame.halfwords, [0x8000 | (1 << 9), (40 << 6) | 0b0001])


class FrameTest(unittest.TestCase):

    def test_packing_and_header(self):
        frame = m.BankFrame(2)
        frame.add_row(5, bits(1))
        frame.add_row(6, 0)
        frame.add_row(9, bits(7, 8))
        self.assertEqual(len(frame.halfwords), 4)
        words = frame.words(0x1234, truncated=True)
        self.assertEqual(words[0], 0xA000_0000 | (2 << 26) | (1 << 25) | (4 << 16) | 0x1234)
        self.assertEqual(words[1], 0)
        self.assertEqual(words[2], 0x8000 | (1 << 9) | 5 | (((1 << 6) | 1) << 16))
        self.assertEqual(words[3], (0x8000 | (1 << 9) | 9) | (((7 << 6) | (1 << 4) | 3) << 16))

    def test_odd_count_fill(self):
        frame = m.BankFrame(0)
        frame.add_row(0, bits(1, 9))
        self.assertEqual(len(frame.halfwords), 3)
        words = frame.words(0, truncated=False)
        self.assertEqual(len(words), 4)
        self.assertEqual(words[3] >> 16, 0)

    def test_full_memory(self):
        nine = bits(0, 8, 16, 64, 72, 80, 128, 136, 144)
        seven = bits(0, 8, 16, 64, 72, 128, 136)
        frame = m.BankFrame(3)
        for row in range(50):
            frame.add_row(row, nine)
        self.assertEqual(len(frame.halfwords), 500)
        frame.add_row(50, nine)                  # 510 > 508, dropped
        frame.add_row(51, seven)                 # 508 fits
        frame.add_row(52, bits(3))               # 510 > 508, dropped
        self.assertEqual(len(frame.halfwords), 508)
        self.assertEqual(frame.counts.space_drops, 2)
        words = frame.words(1, truncated=False)
        self.assertEqual(len(words), 256)
        self.assertEqual((words[0] >> 16) & 0x1FF, 508)
        self.assertEqual((words[1] >> 16) & 0xFF, 2)

    def test_later_row_that_fits(self):
        frame = m.BankFrame(0)
        nine = bits(0, 8, 16, 64, 72, 80, 128, 136, 144)
        for row in range(50):
            frame.add_row(row, nine)
        frame.add_row(50, bits(0, 8))            # 3 halfwords, 503
        frame.add_row(51, nine)                  # dropped
        frame.add_row(52, bits(0))               # 2 halfwords, 505
        self.assertEqual(len(frame.halfwords), 505)
        self.assertEqual(frame.rows_written[-1], 52)

    def test_beat_faults(self):
        frame = m.BankFrame(0)
        frame.add_row(0, bits(1), m.FAULT_MISSING_0 + 2)
        frame.add_row(1, bits(1), m.FAULT_REPEAT_0 + 3)
        frame.add_row(2, bits(1), m.FAULT_REPEAT_0 + 1)
        frame.add_row(3, bits(1), m.FAULT_LATE)
        frame.add_row(4, bits(1), m.FAULT_STRAY)
        self.assertEqual(frame.rows_written, [1, 4])
        self.assertEqual(frame.counts.beat_drops, 3)
        self.assertEqual(frame.counts.stray_beats, 4)

    def test_disabled_bank(self):
        frame = m.BankFrame(1, enabled=False)
        frame.add_row(0, bits(1), m.FAULT_LATE)
        words = frame.words(7, truncated=False)
        self.assertEqual(words, [0xA000_0000 | (1 << 26) | 7, 0])

    def test_header_counts_saturate(self):
        frame = m.BankFrame(0)
        for row in range(300):
            frame.add_row(row, bits(1), m.FAULT_MISSING_0)
        self.assertEqual(frame.words(0, False)[1] >> 24, 255)

    def test_lane_stream(self):
        result = m.model_frame(lambda r: [bits(r), 0, 0, 0], lambda r: [0] * 4, 3,
                               m.FrameSettings(), number=4)
        stream = result.padded_stream()
        # bank 0: 2 header words and 3 data words, banks 1..3: 2 header words each
        self.assertEqual(len(result.stream()), 11)
        self.assertEqual(len(stream), 12)
        self.assertEqual(stream[-1], m.IDLE_WORD)
        self.assertEqual(m.lane_words(stream)[1][0], result.bank_words[0][1])
        self.assertTrue(result.truncated)


class PurposeRowTest(unittest.TestCase):
    """Rows that the case generator builds for a purpose keep it at 32 and 64 columns."""

    WIDTHS = (32, 64)

    @staticmethod
    def scans(row, scan_cols):
        return [m.scan_row(row.pattern[bank], scan_cols) for bank in gen.ALL]

    def test_overflow_row(self):
        for width in self.WIDTHS:
            for bank_bits in gen.overflow_row(width):
                scan = m.scan_row(bank_bits, width)
                self.assertTrue(scan.scanner_overflow, width)
                self.assertTrue(scan.row_overflow, width)

    def test_seven_states(self):
        for width in self.WIDTHS:
            for bank_bits in gen.seven_states(width):
                scan = m.scan_row(bank_bits, width)
                per_scanner = [sum(1 for s in scan.states if s.column // width == i) for i in range(4)]
                self.assertEqual(per_scanner, [3, 2, 1, 1], width)
                self.assertFalse(scan.scanner_overflow or scan.row_overflow)

    def test_nine_states(self):
        for width in self.WIDTHS:
            for shift in range(4):
                scan = m.scan_row(bits(*gen.nine_states(shift)), width)
                self.assertEqual(len(scan.states), 9)
                self.assertFalse(scan.scanner_overflow or scan.row_overflow)

    def test_crossing_rows(self):
        for width in self.WIDTHS:
            boundaries = set()
            for row in gen.crossing_rows(width):
                for scan in self.scans(row, width):
                    self.assertFalse(scan.row_overflow)
                    columns = [s.column for s in scan.states]
                    for state in scan.states:
                        if state.column % width == 0 and state.column - 1 in row_columns(scan):
                            boundaries.add(state.column)
                    self.assertEqual(len(columns), len(set(columns)))
            self.assertEqual(boundaries, set(range(width, 256, width)), width)

    def test_position_rows(self):
        for width in self.WIDTHS:
            seen = set()
            for row in gen.position_rows(width)[:width]:
                for bank, scan in enumerate(self.scans(row, width)):
                    self.assertFalse(scan.row_overflow)
                    for state in scan.states:
                        position = state.column % width
                        top = min(4, width - position)
                        self.assertEqual(state.window, (1 << top) - 1)
                        seen.add((bank, state.column))
            self.assertEqual(len(seen), 4 * 256, width)

    def test_six_state_rows(self):
        for width in self.WIDTHS:
            segments = len(m.segments(width))
            rows = gen.six_state_rows(width)
            self.assertEqual(len(rows), 3 * segments)
            for index in range(segments):
                six, seven, ten = rows[3 * index:3 * index + 3]
                for scan in self.scans(six, width):
                    inside = [s for s in scan.states if s.column // width == index]
                    self.assertEqual(len(inside), 6)
                    self.assertEqual(len(scan.states), 6 if index == 0 else 7)
                    self.assertFalse(scan.scanner_overflow or scan.row_overflow)
                for scan in self.scans(seven, width):
                    self.assertTrue(scan.scanner_overflow)
                    self.assertFalse(scan.row_overflow)
                for scan in self.scans(ten, width):
                    self.assertTrue(scan.row_overflow)
                    self.assertFalse(scan.scanner_overflow)

    def test_fitting_frames(self):
        for frame in gen.fitting_frames(gen.segment_rows()):
            self.assertGreaterEqual(len(frame), 30)
            for bank in gen.ALL:
                used = sum(len(m.row_halfwords(0, m.scan_row(row.pattern[bank]))) for row in frame
                           if row.pattern is not None)
                self.assertLessEqual(used, m.BANK_CAPACITY)


def row_columns(scan):
    columns = set()
    for state in scan.states:
        columns.update(state.column + i for i in range(4) if (state.window >> i) & 1)
    return columns


class RegistersTest(unittest.TestCase):

    def assert_reset_values(self, regs):
        self.assertEqual(regs.read(m.REG_ID), 0x5A5E_0301)
        self.assertEqual(regs.read(m.REG_CONTROL), 0x0000_00F2)
        self.assertEqual(regs.read(m.REG_LATENCY), 24)
        self.assertFalse(regs.run)
        self.assertTrue(regs.readout_enable)
        self.assertEqual(regs.bank_enables, (True,) * 4)

    def test_reset_values(self):
        self.assert_reset_values(m.Registers())

    def test_reset_after_writes(self):
        regs = m.Registers()
        self.assertTrue(regs.write(m.REG_CONTROL, 0xFFFF_FFFF))
        self.assertEqual(regs.read(m.REG_CONTROL), 0xF3)
        self.assertTrue(regs.run)
        self.assertTrue(regs.write(m.REG_ID, 0))
        self.assertTrue(regs.write(m.REG_LATENCY, 40))
        regs.reset()
        self.assert_reset_values(regs)

    def test_frame_waits_for_run(self):
        scenario = Scenario("run", seed=1, watchdog_us=100)
        gen.power_up(scenario, run=False)
        record = scenario.frame([Row()], end=(0, 0))
        with self.assertRaises(AssertionError):
            scenario.start(record)
        gen.set_run(scenario)
        scenario.start(record)
        self.assertEqual(record.number, 0)


class GeneratorTest(unittest.TestCase):

    def test_xorshift_reference_values(self):
        self.assertEqual(m.xorshift32(1), 270369)
        self.assertEqual(m.xorshift32(0xDEADBEEF), 1199382711)

    def test_density(self):
        empty = m.random_row(5, 0, 0, [0, 0, 0, 0])
        self.assertEqual(empty, [0, 0, 0, 0])
        full = m.random_row(5, 0, 0, [256, 0, 0, 0])
        self.assertEqual(full[0], (1 << 256) - 1)

    def test_first_columns(self):
        whole = m.random_row(5, 1, 2, [90, 90, 90, 90])
        upper = m.random_row(5, 1, 2, [90, 90, 90, 90], [0, 100, 200, 255])
        for bank, first in enumerate([0, 100, 200, 255]):
            self.assertEqual(upper[bank], whole[bank] >> first << first)


if __name__ == "__main__":
    unittest.main()
