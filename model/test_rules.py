#!/usr/bin/env python3
# Spot checks of the repair rules against hand-worked examples

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import doc_rules as rules
from doc_rules import (
    DECK_IN, DECK_LEFT, DECK_WAIT, SelectorState, VectorRun, blend, chroma_direction, choose_direction, detector_hit,
    direction_order, fetch_word, history_update, line_end, line_rf, minimum_tree, prev_lines,
    prev_sample, rf_hit, select)


class LineEnd(unittest.TestCase):
    def test_inside(self):
        self.assertEqual([line_end(j, 48) for j in (0, 1, 47)], [0, 1, 47])

    def test_past_ends_keep_chroma_type(self):
        self.assertEqual([line_end(j, 48) for j in (-1, -2, -3, -8)], [1, 0, 1, 0])
        self.assertEqual([line_end(j, 48) for j in (48, 49, 50, 55)], [46, 47, 46, 47])


class Directions(unittest.TestCase):
    def tearDown(self):
        rules.set_directions(rules.DEFAULT_DIRECTIONS)

    def test_sizes(self):
        for count, window, k, pipeline in ((9, 5, 32, 40), (15, 8, 48, 24), (17, 9, 56, 16)):
            rules.set_directions(count)
            self.assertEqual((rules.WINDOW, rules.K, rules.PIPELINE), (window, k, pipeline))
        self.assertRaises(ValueError, rules.set_directions, 10)
        self.assertRaises(ValueError, rules.set_directions, 19)

    def test_leaf_order(self):
        self.assertEqual(direction_order(), [0, -1, 1, -2, 2, -3, 3, -4, 4])
        rules.set_directions(15)
        self.assertEqual(direction_order(),
                         [0, -1, 1, -2, 2, -3, 3, -4, 4, -5, 5, -6, 6, -7, 7])

    def test_tree_keeps_first_minimum(self):
        rng = random.Random(1)
        for count in (9, 15, 17):
            rules.set_directions(count)
            order = direction_order()
            self.assertEqual(len(order), count)
            for _ in range(1000):
                values = [rng.randrange(4) for _ in range(count)]
                first = min(range(count), key=lambda i: (values[i], i))
                self.assertEqual(minimum_tree(list(zip(values, order)))[1], order[first])

    def test_choice(self):
        above = [100] * 48
        below = [100] * 48
        self.assertEqual(choose_direction(above, below, 20, 48), 0)
        above = [10 * j for j in range(48)]
        below = [10 * j for j in range(48)]
        # sad(d) = 3 * |20 d| is least at d = 0
        self.assertEqual(choose_direction(above, below, 20, 48), 0)
        # a line that moves two pairs to the left between above and below
        below = [10 * (j + 4) for j in range(48)]
        self.assertEqual(choose_direction(above, below, 20, 48), 2)

    def test_chroma_direction(self):
        self.assertEqual([chroma_direction(d) for d in (-7, -3, -2, -1, 0, 1, 2, 3, 7)],
                         [-6, -2, -2, 0, 0, 0, 2, 2, 6])


class FlagsAndDetector(unittest.TestCase):
    def test_alignment_and_stretch(self):
        rf = [0] * 48
        rf[20] = 1
        self.assertEqual([x for x in range(48) if rf_hit(rf, x, -8, 0, 0)], [28])
        self.assertEqual([x for x in range(48) if rf_hit(rf, x, 7, 0, 0)], [13])
        self.assertEqual([x for x in range(48) if rf_hit(rf, x, 0, 7, 0)], list(range(20, 28)))
        self.assertEqual([x for x in range(48) if rf_hit(rf, x, 0, 0, 7)], list(range(13, 21)))

    def test_line_flag_follows_alignment(self):
        rf = [0] * 48
        rf[45] = 1
        self.assertTrue(line_rf(rf, 0))
        self.assertTrue(line_rf(rf, 7))
        self.assertFalse(line_rf(rf, -8))

    def test_detector(self):
        self.assertFalse(detector_hit(900, [100], 10))
        self.assertTrue(detector_hit(261, [100, 200], 60))
        self.assertFalse(detector_hit(260, [100, 200], 60))
        self.assertTrue(detector_hit(39, [100, 200], 60))

    def test_history(self):
        self.assertEqual(history_update(0xFF, 0), 0xFE)
        self.assertEqual(history_update(0x01, 1), 0x03)


class PrevField(unittest.TestCase):
    def test_odd_vy_averages_two_lines(self):
        self.assertEqual(prev_lines(5, 3, 8), (6, 7))
        self.assertEqual(prev_lines(5, -3, 8), (3, 4))
        self.assertEqual(prev_lines(0, -1, 8), (0, 0))
        self.assertEqual(prev_lines(7, 4, 8), (7,))

    def test_sample(self):
        def read(m, j):
            return (100 * m + j, 500 + 10 * m + j)
        # vy = 1 averages lines 2 and 3, vx = 3 is one and a half pairs
        y, c = prev_sample(read, 2, 10, 3, 1, 48, 8)
        self.assertEqual(y, ((250 + 11) + (250 + 12) + 1) // 2)
        self.assertEqual(c, ((525 + 10) + (525 + 12) + 1) // 2)
        # vx = -1 looks half a pair to the left, chroma one pair
        y, c = prev_sample(read, 2, 10, -1, 0, 48, 8)
        self.assertEqual(y, (209 + 210 + 1) // 2)
        self.assertEqual(c, (528 + 530 + 1) // 2)

    def test_fetch_word(self):
        self.assertEqual(fetch_word(0, -64, 96), 0)
        self.assertEqual(fetch_word(5, 62, 96), 96 // 3 - 7)
        self.assertEqual(fetch_word(2, 5, 96), (32 + 2) // 3)


class Selector(unittest.TestCase):
    def test_hysteresis_and_crossfade(self):
        state = SelectorState()
        original = (500, 512)
        biases = (0, 0, 0)
        above = (480, 400)
        interp = (530, 600)
        # start on the cheaper candidate, then hold two pairs before switching at hyst_pairs 3
        out = select(state, original, True, [above, None, interp], 490, biases, 3, 5)
        self.assertEqual((out[2], out[3]), (0, 'start'))
        events = []
        for _ in range(3):
            events.append(select(state, original, True, [above, None, interp], 529, biases, 3, 6)[3])
        self.assertEqual(events, ['hold', 'hold', 'switch'])
        fades = [select(state, original, False, [above, None, interp], 500, biases, 3, 7)
                 for _ in range(4)]
        self.assertEqual([f[0][0] for f in fades[:3]],
                         [blend(530, 500, w) for w in (3, 2, 1)])
        self.assertEqual([f[1] for f in fades], [True, True, True, False])

    def test_no_candidate(self):
        state = SelectorState()
        out = select(state, (7, 8), True, [None, None, None], 0, (0, 0, 0), 3, 0)
        self.assertEqual(out, ((7, 8), False, 3, 'none'))


class VectorRules(unittest.TestCase):
    def run_after_take(self, deck=0, field=1, needed=0):
        """A run whose first deck's lookup has just taken the first of its field."""
        run = VectorRun()
        run.field_started = True
        run.start_lookup(deck, field)
        head = run.head(True)
        self.assertEqual(head.kind, 'first')
        step = run.step(head, deck, field, needed, True)
        self.assertTrue(step.take)
        self.assertFalse(run.take_first(deck, step.joiners))
        return run

    def test_early_vectors_number_nothing(self):
        run = VectorRun()
        for first in (True, False):
            head = run.head(first)
            self.assertEqual(head.kind, 'early')
            run.pop(first, head)
        self.assertEqual((run.numbered, run.index_next, run.first_taken), (False, 0, False))
        run.field_started = True
        self.assertEqual(run.head(False).kind, 'orphan')
        self.assertEqual(run.head(True).kind, 'first')

    def test_waiting_deck_joins_in_the_run_field(self):
        # deck 0 takes field 1's first, and deck 3 is still in field 0
        run = self.run_after_take()
        run.start_lookup(3, 0)
        self.assertEqual(run.deck_state[3], DECK_WAIT)
        run.start_lookup(3, 1)
        self.assertEqual(run.deck_state[3], DECK_IN)

        # field 2's run: deck 3, two fields behind, reaches field 1 and still waits
        run = self.run_after_take(field=2)
        run.start_lookup(3, 1)
        self.assertEqual(run.deck_state[3], DECK_WAIT)
        run.start_lookup(3, 2)
        self.assertEqual(run.deck_state[3], DECK_IN)

    def test_awaited_vector(self):
        run = self.run_after_take()
        run.conclude(0, 0, True)
        run.start_lookup(1, 1)
        run.conclude(1, 1, True)
        run.pop(True, run.head(True))
        # index 5 is deck 1's next vector, index 6 is deck 2's, which has made no lookup
        run.index_next = 5
        self.assertTrue(run.head(False).awaited)
        run.start_lookup(2, 1)
        run.index_next = 6
        self.assertFalse(run.head(False).awaited)

    def test_below_only_near_or_after_a_take(self):
        # the lookup that took the first discards below it at any distance
        run = self.run_after_take(needed=12)
        run.pop(True, run.head(True))
        run.index_next = 2
        self.assertTrue(run.step(run.head(False), 0, 1, 12, True).below)
        run.conclude(0, 12, True)
        for deck in (1, 2, 3):
            run.start_lookup(deck, 1)

        # later lookups discard below only up to 7 indices
        run.start_lookup(0, 1)
        self.assertFalse(run.took)
        run.index_next = 9
        self.assertTrue(run.step(run.head(False), 0, 1, 16, True).below)
        run.index_next = 6
        self.assertFalse(run.step(run.head(False), 0, 1, 16, True).below)

        # nor a vector that another deck awaits
        run.conclude(1, 5, True)
        run.index_next = 9
        head = run.head(False)
        self.assertTrue(head.awaited)
        step = run.step(head, 0, 1, 16, True)
        self.assertFalse(step.below or step.use)

    def test_left_deck_discards_what_no_deck_awaits(self):
        run = self.run_after_take()
        run.conclude(0, 0, True)
        run.pop(True, run.head(True))
        for deck in (1, 2, 3):
            run.start_lookup(deck, 1)
            run.conclude(deck, deck, True)

        # deck 0 moves on to field 2 and leaves the run
        run.start_lookup(0, 2)
        self.assertEqual(run.deck_state[0], DECK_LEFT)
        run.index_next = 5
        head = run.head(False)
        self.assertTrue(head.awaited and not head.passed)
        self.assertFalse(run.step(head, 0, 2, 0, True).left)
        run.index_next = 10
        head = run.head(False)
        self.assertFalse(head.awaited or head.passed)
        self.assertTrue(run.step(head, 0, 2, 0, True).left)

        # a deck in the run does not discard that vector this far below its needed index
        self.assertFalse(run.step(head, 1, 1, 21, True).below)

if __name__ == '__main__':
    unittest.main()
