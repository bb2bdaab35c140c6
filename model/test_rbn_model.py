"""Unit tests of the reference model."""

import random
import unittest

import rbn_model as rbn

ZERO_VIEW = [0] * rbn.WORDS_PER_VIEW
ROW = 1 << rbn.FRACTION_BITS


def feed_view(model, words=ZERO_VIEW, first_cycle=None):
    """Feed one view's data words back to back; returns the last word's cycle."""
    model.data(words[0], first_cycle)
    for word in words[1:]:
        model.data(word)
    return model.cycle


def commit_entry(model, offset, weight=2048, slope=0, curvature=0, spacing=0):
    model.packet(rbn.ring_a(offset, slope))
    model.packet(rbn.ring_b(curvature, weight, spacing))


def closed_form(entry, plane, channel):
    return (entry.offset + plane * entry.spacing + entry.slope * channel
            + entry.curvature * channel * (channel - 1) // 2)


def bound_corners():
    """Entries at the corners of the ring bounds, curvature rounded toward inside."""
    corners = []
    for slope in (rbn.SLOPE_BOUND, -rbn.SLOPE_BOUND):
        for end_slope in (rbn.SLOPE_BOUND, -rbn.SLOPE_BOUND):
            curvature = int((end_slope - slope) / 255)
            for offset in (rbn.OFFSET_BOUND, -rbn.OFFSET_BOUND):
                for last_offset in (rbn.OFFSET_BOUND, -rbn.OFFSET_BOUND):
                    spacing = int((last_offset - offset) / 31)
                    corners.append(rbn.RingEntry(True, offset, slope, curvature, 2048, spacing))
    return corners


class PacketTests(unittest.TestCase):

    def test_fields_sit_at_their_bits(self):
        self.assertEqual(rbn.reg_write(rbn.VIEW_STEP, -1), 0x0104_0000_00FF_FFFF)
        self.assertEqual(rbn.ring_a(-2, 5), 0x0200_0000_05FF_FFFE)
        self.assertEqual(rbn.ring_b(-1, 0xABC, -1), 0x0300_FFFF_FABC_FFFF)
        self.assertEqual(rbn.sync(511), 0x0400_0000_0000_01FF)
        self.assertEqual(rbn.clear(rbn.RING_PAIR), 0x0500_0000_0000_0008)

    def test_values_outside_a_field_are_refused(self):
        with self.assertRaises(ValueError):
            rbn.ring_b(0, 4096, 0)
        with self.assertRaises(ValueError):
            rbn.ring_a(1 << 24, 0)
        with self.assertRaises(ValueError):
            rbn.sync(512)

    def test_unknown_opcode_and_index_flag_bad_packet(self):
        for word in (0, 0x0600_0000_0000_0000, rbn.reg_write(6, 1), rbn.reg_write(15, 1)):
            model = rbn.RebinnerModel()
            model.packet(word)
            self.assertEqual(model.st_error, rbn.BAD_PACKET, hex(word))

    def test_clear_drops_only_masked_flags(self):
        model = rbn.RebinnerModel()
        model.packet(0xFF << 56)
        model.packet(rbn.ring_b(0, 0, 0))
        self.assertEqual(model.st_error, rbn.BAD_PACKET | rbn.RING_PAIR)
        model.packet(rbn.clear(rbn.RING_PAIR))
        self.assertEqual(model.st_error, rbn.BAD_PACKET)


class PlaneRecurrenceTests(unittest.TestCase):

    def test_group_step_equals_one_channel_recurrence(self):
        generator = random.Random(11)
        for _ in range(300):
            entry = rbn.RingEntry(True,
                                  offset=generator.randrange(-(1 << 23), 1 << 23),
                                  slope=generator.randrange(-(1 << 23), 1 << 23),
                                  curvature=generator.randrange(-(1 << 15), 1 << 15),
                                  spacing=generator.randrange(-(1 << 19), 1 << 19))
            plane = generator.randrange(rbn.PLANES)
            reference = rbn.plane_positions(entry, plane)
            start = entry.offset + plane * entry.spacing
            for step in (2, 4):
                stepped = rbn.stepped_positions(start, entry.slope, entry.curvature, step)
                self.assertEqual(stepped, reference, (entry, plane, step))

    def test_four_channel_start_difference(self):
        generator = random.Random(12)
        for _ in range(300):
            entry = rbn.RingEntry(True, offset=generator.randrange(-(1 << 22), 1 << 22),
                                  slope=generator.randrange(-(1 << 14), 1 << 14),
                                  curvature=generator.randrange(-64, 64))
            differences = rbn.start_differences(entry.slope, entry.curvature, 4)
            for j in range(4):
                self.assertEqual(differences[j], 4 * entry.slope + (4 * j + 6) * entry.curvature)
                self.assertEqual(differences[j],
                                 closed_form(entry, 0, j + 4) - closed_form(entry, 0, j))

    def test_positions_stay_in_range_at_bound_corners(self):
        for entry in bound_corners():
            self.assertTrue(rbn.within_bounds(entry.offset, entry.slope, entry.curvature,
                                              entry.spacing), entry)
            for plane in range(rbn.PLANES):
                positions = rbn.plane_positions(entry, plane)
                for channel, position in enumerate(positions):
                    exact = closed_form(entry, plane, channel)
                    self.assertEqual(position, exact, (entry, plane, channel))
                    self.assertTrue(-(1 << 23) <= exact < (1 << 23), (entry, plane, channel))

    def test_entry_just_past_a_bound_is_flagged_and_flat(self):
        bound = rbn.SLOPE_BOUND
        edge = rbn.OFFSET_BOUND
        cases = [
            (0, bound + 1, 0, 0),
            (0, -bound - 1, 0, 0),
            (0, bound + 1, -1, 0),
            (0, -bound - 1, 1, 0),
            (0, bound, 1, 0),
            (0, -bound, -1, 0),
            (edge + 1, 0, 0, 0),
            (-edge - 1, 0, 0, 0),
            (edge + 1, 0, 0, -1),
            (-edge - 1, 0, 0, 1),
            (edge, 0, 0, 1),
            (-edge, 0, 0, -1),
        ]
        for offset, slope, curvature, spacing in cases:
            model = rbn.RebinnerModel()
            model.packet(rbn.ring_a(offset, slope))
            model.packet(rbn.ring_b(curvature, 1500, spacing))
            self.assertEqual(model.st_error, rbn.RING_BOUND, (offset, slope, curvature, spacing))
            feed_view(model, first_cycle=100)
            self.assertEqual(model.views[0].entry, rbn.RingEntry(True, weight=1500))

    def test_entry_on_every_bound_is_kept(self):
        for entry in bound_corners():
            model = rbn.RebinnerModel()
            commit_entry(model, entry.offset, entry.weight, entry.slope, entry.curvature,
                         entry.spacing)
            self.assertEqual(model.st_error, 0, entry)
            feed_view(model, first_cycle=100)
            self.assertEqual(model.views[0].entry, entry)


class WedgeTests(unittest.TestCase):

    def test_interpolation_stages_never_saturate(self):
        levels = (0, 1, 32767, 65534, 65535)
        weights = (0, 1, 2048, 4094, 4095)
        for s00 in levels:
            for s01 in levels:
                for channel_weight in weights:
                    view0 = rbn.blend(s00, s01, channel_weight)
                    self.assertTrue(0 <= view0 <= 0xFFFF)
                    for s10 in levels:
                        for s11 in levels:
                            view1 = rbn.blend(s10, s11, channel_weight)
                            for view_weight in weights:
                                level = rbn.blend(view0, view1, view_weight)
                                self.assertTrue(0 <= level <= 0xFFFF)

    def test_redundancy_weight_saturates_above_unity(self):
        self.assertEqual(rbn.apply_weight(65535, 2048), 65535)
        self.assertGreater(rbn.apply_weight(65535, 2049), 0xFFFF)
        self.assertGreater(rbn.apply_weight(40000, 4095), 0xFFFF)
        rows = [[65535] * rbn.CHANNELS for _ in range(rbn.ROWS)]
        self.assertEqual(rbn.lane_sample(rows, 0, 0, 2049), 65535)
        self.assertEqual(rbn.lane_sample(rows, 0, 0, 4095), 65535)
        self.assertEqual(rbn.lane_sample(rows, 0, 0, 1024), 32768)
        self.assertEqual(rbn.lane_sample([[3]] * rbn.ROWS, 0, 0, 1024), 2)

    def test_weights_follow_the_24_bit_recurrence(self):
        weights = rbn.wedge_weights(0xF00000, 0x080000, 0xFFF000)
        self.assertEqual(weights[:4], [0xF00, 0xF80, 0xFFF, 0x07D])

    def test_rebin_rounds_half_up(self):
        word = rbn.pack_word(0, 1, 0, 1)
        self.assertEqual(rbn.rebin_sample(word, 2048, 0), 1)
        self.assertEqual(rbn.rebin_sample(word, 2047, 0), 0)
        word = rbn.pack_word(0, 0, 1, 1)
        self.assertEqual(rbn.rebin_sample(word, 0, 2048), 1)
        self.assertEqual(rbn.rebin_sample(word, 0, 2047), 0)

    def test_registers_switch_at_the_first_word_of_a_view(self):
        words = [rbn.pack_word(0, 4096, 0, 4096)] * rbn.WORDS_PER_VIEW
        model = rbn.RebinnerModel()
        model.data(words[0])
        model.packet(rbn.reg_write(rbn.CHAN_START, 0x800000))
        for word in words[1:]:
            model.data(word)
        feed_view(model, words)
        self.assertEqual(model.views[0].rebinned[15][255], 0)
        self.assertEqual(model.views[1].rebinned[0][0], 2048)


def linear_source(view, row, channel):
    return 1000 + 40 * view + 100 * channel + row


class FetchTests(unittest.TestCase):
    parameters = rbn.WedgeParameters(
        chan_start=0x400000, chan_step=-0x200000, chan_accel=0x4000,
        view_start=0xF00000, view_step=0x080000, view_accel=-0x1000)

    def test_parameters_wrap_both_ways(self):
        for start, step, accel in ((0x400000, -0x200000, 0x4000), (0xF00000, 0x080000, -0x1000)):
            integers = [position >> 24 for position in rbn.unbounded_positions(start, step, accel)]
            moves = {later - earlier for earlier, later in zip(integers, integers[1:])}
            self.assertIn(1, moves)
            self.assertIn(-1, moves)

    def test_brackets_agree_with_block_weights(self):
        model = rbn.RebinnerModel()
        for word in self.parameters.packets():
            model.packet(word)
        feed_view(model, rbn.fetch_view(self.parameters, linear_source, view=5, channel=20))
        channel_positions = rbn.unbounded_positions(
            self.parameters.chan_start, self.parameters.chan_step, self.parameters.chan_accel)
        view_positions = rbn.unbounded_positions(
            self.parameters.view_start, self.parameters.view_step, self.parameters.view_accel)
        rows = model.views[0].rebinned
        for row in range(rbn.ROWS):
            for channel in range(rbn.CHANNELS):
                view = 5 + view_positions[channel] / (1 << 24)
                fan_channel = 20 + channel_positions[channel] / (1 << 24)
                exact = 1000 + 40 * view + 100 * fan_channel + row
                self.assertLessEqual(abs(rows[row][channel] - exact), 1.1, (row, channel))

    def test_whole_steps_move_only_the_brackets(self):
        parameters = rbn.WedgeParameters(chan_step=(1 << 24) + 0x1000, view_start=3 << 23)
        self.assertEqual(parameters.registers(), [0, 0x1000, 0, 0x800000, 0, 0])
        words = rbn.fetch_view(parameters, linear_source)
        rows = rbn.rebin_view(words, parameters.registers())
        self.assertEqual(rows[0][0], 1060)
        self.assertEqual(rows[0][200], 1060 + 100 * 200 + 5)

    def test_indices_are_clipped_or_wrapped(self):
        table = [[[view * 16 + channel for channel in range(8)] for _ in range(rbn.ROWS)]
                 for view in range(4)]
        parameters = rbn.WedgeParameters(chan_step=1 << 24)
        clipped = rbn.fetch_view(parameters, table, view=3)
        self.assertEqual(clipped[7], rbn.pack_word(55, 55, 55, 55))
        self.assertEqual(clipped[6], rbn.pack_word(54, 55, 54, 55))
        wrapped = rbn.fetch_view(parameters, table, view=3, edge="wrap")
        self.assertEqual(wrapped[7], rbn.pack_word(55, 48, 7, 0))

    def test_plane_on_a_row_returns_that_row(self):
        model = rbn.RebinnerModel()
        for word in self.parameters.packets():
            model.packet(word)
        commit_entry(model, 3 * ROW)
        feed_view(model, rbn.fetch_view(self.parameters, linear_source, view=5, channel=20),
                  first_cycle=100)
        view = model.views[0]
        self.assertEqual(view.samples[:rbn.CHANNELS], view.rebinned[3])


class OutputTests(unittest.TestCase):
    rows = [[row * 1000 + channel for channel in range(rbn.CHANNELS)] for row in range(rbn.ROWS)]

    def test_order_is_plane_major_and_clamped(self):
        entry = rbn.RingEntry(True, offset=-ROW, weight=2048, spacing=ROW)
        samples = rbn.plane_view(self.rows, entry)
        self.assertEqual(len(samples), rbn.SAMPLES_PER_VIEW)
        for plane in range(rbn.PLANES):
            row = min(max(plane - 1, 0), rbn.ROWS - 1)
            self.assertEqual(samples[plane * 256:(plane + 1) * 256], self.rows[row], plane)

    def test_fraction_is_truncated_to_12_bits(self):
        entry = rbn.RingEntry(True, offset=2 * ROW + (1 << 17) + 63, weight=2048)
        self.assertEqual(rbn.plane_view(self.rows, entry)[10], 2510)
        self.assertEqual(rbn.row_and_fraction(2 * ROW + (1 << 17) + 63), (2, 2048))
        self.assertEqual(rbn.row_and_fraction(2 * ROW + (1 << 17) + 64), (2, 2049))

    def test_top_row_is_used_alone(self):
        self.assertEqual(rbn.row_and_fraction(15 * ROW - 1), (14, 4095))
        self.assertEqual(rbn.row_and_fraction(15 * ROW + (1 << 17)), (15, 0))
        self.assertEqual(rbn.lane_sample(self.rows, 9, 15 * ROW - 64, 2048), 15009)
        self.assertEqual(rbn.lane_sample(self.rows, 9, 20 * ROW, 2048), 15009)

    def test_sloped_plane_crosses_rows(self):
        entry = rbn.RingEntry(True, offset=ROW, slope=ROW // 16, curvature=-8, weight=2048)
        samples = rbn.plane_view(self.rows, entry)
        for channel in range(rbn.CHANNELS):
            row, fraction = rbn.row_and_fraction(closed_form(entry, 0, channel))
            self.assertEqual(samples[channel],
                             (row * 1000 + channel) + ((fraction * 1000 + 2048) >> 12))

    def test_beats_pack_lanes(self):
        samples = list(range(rbn.SAMPLES_PER_VIEW))
        self.assertEqual(rbn.output_beats(samples, 4)[1], 4 | 5 << 16 | 6 << 32 | 7 << 48)
        self.assertEqual(rbn.output_beats(samples, 2)[3], 6 | 7 << 16)
        self.assertEqual(len(rbn.output_beats(samples, 2)), 4096)


class RingTests(unittest.TestCase):

    def used_offsets(self, model):
        return [None if view.suppressed else view.entry.offset // ROW for view in model.views]

    def test_views_take_entries_in_order(self):
        model = rbn.RebinnerModel()
        for index in range(3):
            commit_entry(model, index * ROW)
        self.assertEqual(model.st_ring_count, 3)
        for _ in range(3):
            feed_view(model, first_cycle=model.cycle + 20)
        self.assertEqual(self.used_offsets(model), [0, 1, 2])
        self.assertEqual([view.pair for view in model.views], [0, 1, 0])
        self.assertEqual((model.st_error, model.st_ring_count), (0, 0))

    def test_full_ring_drops_the_commit(self):
        model = rbn.RebinnerModel()
        for index in range(rbn.RING_CAPACITY):
            commit_entry(model, index)
        self.assertEqual((model.st_error, model.st_ring_count), (0, 256))
        commit_entry(model, 999, slope=1 << 20)
        self.assertEqual((model.st_error, model.st_ring_count), (rbn.RING_FULL, 256))
        model.packet(rbn.clear())
        model.packet(rbn.ring_a(1, 0))
        model.packet(rbn.ring_a(2, 0))
        self.assertEqual(model.st_error, rbn.RING_FULL | rbn.RING_PAIR)
        feed_view(model, first_cycle=model.cycle + 20)
        model.packet(rbn.ring_b(0, 2048, 0))
        self.assertEqual(model.views[0].entry.offset, 0)
        self.assertEqual(model.st_ring_count, 256)
        self.assertEqual(model.ring.entries[-1].entry.offset, 2)

    def test_orphan_ring_b_commits_a_placeholder(self):
        model = rbn.RebinnerModel()
        model.packet(rbn.ring_b(0, 2048, 0))
        self.assertEqual((model.st_error, model.st_ring_count), (rbn.RING_PAIR, 1))
        commit_entry(model, 4 * ROW)
        feed_view(model, first_cycle=100)
        feed_view(model)
        self.assertEqual(self.used_offsets(model), [None, 4])
        self.assertEqual(model.views[0].entry, rbn.PLACEHOLDER)
        self.assertEqual(model.st_error, rbn.RING_PAIR | rbn.VIEW_SUPPRESSED)

    def test_repeated_ring_a_commits_a_placeholder_for_the_first(self):
        model = rbn.RebinnerModel()
        model.packet(rbn.ring_a(1 * ROW, 0))
        model.packet(rbn.ring_a(2 * ROW, 0))
        self.assertEqual((model.st_error, model.st_ring_count), (rbn.RING_PAIR, 1))
        model.packet(rbn.ring_b(0, 2048, 0))
        feed_view(model, first_cycle=100)
        feed_view(model)
        self.assertEqual(self.used_offsets(model), [None, 2])

    def test_placeholder_suppresses_only_its_own_view(self):
        model = rbn.RebinnerModel()
        commit_entry(model, 0)
        model.packet(rbn.ring_b(0, 2048, 0))
        commit_entry(model, 2 * ROW)
        for _ in range(3):
            feed_view(model, first_cycle=model.cycle + 20)
        self.assertEqual(self.used_offsets(model), [0, None, 2])
        self.assertIsNone(model.views[1].samples)
        self.assertEqual(len(model.views[2].samples), rbn.SAMPLES_PER_VIEW)

    def test_empty_take_discards_the_next_entry(self):
        model = rbn.RebinnerModel()
        feed_view(model)
        self.assertEqual(model.st_error, rbn.VIEW_SUPPRESSED)
        self.assertIsNone(model.views[0].entry)
        commit_entry(model, 1 * ROW)
        commit_entry(model, 2 * ROW)
        self.assertEqual(model.st_ring_count, 1)
        feed_view(model, first_cycle=model.cycle + 20)
        self.assertEqual(self.used_offsets(model), [None, 2])
        self.assertEqual(model.st_ring_count, 0)

    def test_sync_drops_entries_after_earlier_takes(self):
        model = rbn.RebinnerModel()
        for index in range(4):
            commit_entry(model, index * ROW)
        feed_view(model, first_cycle=100)
        model.packet(rbn.sync(2))
        self.assertEqual(model.st_ring_count, 1)
        feed_view(model)
        self.assertEqual(self.used_offsets(model), [0, 3])
        self.assertEqual(model.st_error, 0)

    def test_sync_drop_adds_to_a_starved_view(self):
        model = rbn.RebinnerModel()
        feed_view(model)
        model.packet(rbn.sync(1))
        for index in range(1, 4):
            commit_entry(model, index * ROW)
        feed_view(model, first_cycle=model.cycle + 20)
        self.assertEqual(self.used_offsets(model), [None, 3])

    def test_sync_drop_is_limited_to_256(self):
        model = rbn.RebinnerModel()
        for index in range(rbn.RING_CAPACITY):
            commit_entry(model, index)
        model.packet(rbn.sync(511))
        self.assertEqual(model.st_ring_count, 0)
        commit_entry(model, 5 * ROW)
        feed_view(model, first_cycle=model.cycle + 20)
        self.assertEqual(self.used_offsets(model), [5])

    def test_sync_discards_a_partial_view(self):
        model = rbn.RebinnerModel()
        commit_entry(model, 1 * ROW)
        model.packet(rbn.sync(0))
        self.assertEqual(model.st_error, 0)
        for _ in range(100):
            model.data(0xFFFF)
        model.packet(rbn.sync(0))
        self.assertEqual(model.st_error, rbn.PARTIAL_VIEW)
        feed_view(model)
        self.assertEqual(self.used_offsets(model), [1])
        self.assertEqual(model.views[0].pair, 0)
        self.assertEqual(model.views[0].rebinned[0][0], 0)

    def test_late_commit_misses_its_view_and_is_discarded(self):
        for latest in (rbn.LATEST_RING_B_CYCLES, 40):
            for lead, expected in ((latest, [1, 2]), (latest - 1, [None, 2])):
                self.check_commit_lead(latest, lead, expected)

    def check_commit_lead(self, latest, lead, expected):
        model = rbn.RebinnerModel(latest_ring_b_cycles=latest)
        for word in ZERO_VIEW[:-1]:
            model.data(word)
        last = model.cycle + 2 * latest
        model.packet(rbn.ring_a(1 * ROW, 0), last - lead - 1)
        model.packet(rbn.ring_b(0, 2048, 0), last - lead)
        model.data(0, last)
        commit_entry(model, 2 * ROW)
        feed_view(model)
        self.assertEqual(self.used_offsets(model), expected, (latest, lead))


class ResetTests(unittest.TestCase):

    def test_reset_clears_everything_but_finished_views(self):
        model = rbn.RebinnerModel()
        model.packet(rbn.reg_write(rbn.CHAN_START, 0x800000))
        commit_entry(model, 1 * ROW)
        model.packet(rbn.ring_a(2 * ROW, 0))
        feed_view(model, [rbn.pack_word(0, 4096, 0, 0)] * rbn.WORDS_PER_VIEW, first_cycle=100)
        for _ in range(50):
            model.data(0)
        model.packet(0xFF << 56)
        self.assertEqual(model.st_error, rbn.BAD_PACKET)
        model.reset(model.cycle + 10000)
        self.assertEqual((model.st_error, model.st_ring_count), (0, 0))

        model.packet(rbn.ring_b(0, 2048, 0))
        self.assertEqual(model.st_error, rbn.RING_PAIR)
        commit_entry(model, 3 * ROW)
        feed_view(model, [rbn.pack_word(0, 4096, 0, 0)] * rbn.WORDS_PER_VIEW)
        feed_view(model)
        self.assertEqual([view.pair for view in model.views], [0, 0, 1])
        self.assertEqual(model.views[0].rebinned[0][0], 2048)
        self.assertEqual(model.views[1].rebinned[0][0], 0)
        self.assertEqual([view.suppressed for view in model.views], [False, True, False])
        self.assertEqual(model.views[2].entry.offset, 3 * ROW)

    def test_reset_marks_views_still_leaving(self):
        model = rbn.RebinnerModel()
        feed_view(model)
        feed_view(model)
        model.reset(model.cycle + rbn.LATENCY_CYCLES + rbn.VIEW_CYCLES - 1)
        self.assertEqual([view.cut_by_reset for view in model.views], [False, True])

    def test_events_must_move_forward(self):
        model = rbn.RebinnerModel()
        model.data(0, 10)
        with self.assertRaises(ValueError):
            model.data(0, 10)


if __name__ == "__main__":
    unittest.main()
