#!/usr/bin/env python3
"""Tests of the reference model and of the committed cases."""

import filecmp
import itertools
import os
import random
import shutil
import subprocess
import sys
import tempfile
import unittest

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import make_cases  # noqa: E402
import pujili_model as model  # noqa: E402
from make_cases import Scenario  # noqa: E402
from pujili_model import (DEFAULT_CONFIG, Z, Block, Config, Encoder, Transmitter,  # noqa: E402
                          Window, WindowPosition)

CASES = os.path.join(HERE, "..", "tests", "cases")
CYCLE_TABLE = ((7, 13, 29, 41), (22, 3, 17, 36), (44, 11, 25, 8))


def parity_rows(shifts, layers):
    """Rows of the parity-check matrix of layers 2 .. layers-1 as bit sets."""
    rows = []
    for t in range(2, layers):
        for r in range(Z):
            bits = set()
            for k in range(3):
                for c in range(4):
                    bits.add((t - k) * 192 + 48 * c + (r + shifts[k][c] % Z) % Z)
            rows.append(bits)
    return rows


def has_four_cycle(shifts):
    rows = parity_rows(shifts, 6)
    owners = {}
    for number, bits in enumerate(rows):
        for bit in bits:
            owners.setdefault(bit, []).append(number)
    seen = set()
    for members in owners.values():
        for pair in itertools.combinations(members, 2):
            if pair in seen:
                return True
            seen.add(pair)
    return False


class CodeTest(unittest.TestCase):
    def test_default_and_case_tables_have_no_four_cycle(self):
        for config in (DEFAULT_CONFIG, make_cases.T1, make_cases.T2, make_cases.T3, make_cases.T4,
                       make_cases.T5):
            self.assertEqual(model.four_cycles(config.shifts), [], config)

    def test_four_cycle_rule_matches_the_matrix(self):
        rng = random.Random(1)
        tables = [CYCLE_TABLE, DEFAULT_CONFIG.shifts]
        tables += [tuple(tuple(rng.randrange(64) for _ in range(4)) for _ in range(3)) for _ in range(60)]
        found = 0
        for shifts in tables:
            expected = has_four_cycle(shifts)
            found += expected
            self.assertEqual(bool(model.four_cycles(shifts)), expected, shifts)
        self.assertGreater(found, 5)

    def test_check_shifts_fails_on_a_bad_table(self):
        script = os.path.join(HERE, "check_shifts.py")
        bad = subprocess.run([sys.executable, script, "--table"] + [str(v) for row in CYCLE_TABLE for v in row],
                             capture_output=True, text=True)
        self.assertEqual(bad.returncode, 1)
        self.assertIn("four-cycle: layers t and t+1: column 1 of position t-1", bad.stdout)
        good = subprocess.run([sys.executable, script, "--words", "1B18011F", "1C2C0026", "250E2E11"],
                              capture_output=True, text=True)
        self.assertEqual(good.returncode, 0, good.stdout)

    def test_register_words(self):
        self.assertEqual([DEFAULT_CONFIG.shift_word(k) for k in range(3)],
                         [0x1B18011F, 0x1C2C0026, 0x250E2E11])
        self.assertEqual(Config.from_words(5, [0x1B18011F, 0x1C2C0026, 0x250E2E11]), DEFAULT_CONFIG)


class EncoderTest(unittest.TestCase):
    def test_every_layer_syndrome_is_zero(self):
        rng = random.Random(2)
        for config in (DEFAULT_CONFIG, make_cases.T1, make_cases.T4):
            encoder = Encoder(config)
            history = [np.zeros(192, dtype=np.uint8)] * 2
            for t in range(40):
                x = encoder.encode([rng.getrandbits(1) for _ in range(144)])
                self.assertFalse(model.layer_syndrome([x] + history, config).any(), (config, t))
                if t % 8 == 0:
                    self.assertFalse(x[:Z].any())
                history = [x, history[0]]

    def test_shift_above_47_acts_modulo_48(self):
        plain = Config(1, ((31, 1, 24, 27),) + DEFAULT_CONFIG.shifts[1:])
        wrapped = Config(1, ((31, 49, 24, 27),) + DEFAULT_CONFIG.shifts[1:])
        info = [1, 0, 1] * 48
        self.assertTrue((Encoder(plain).encode(info) == Encoder(wrapped).encode(info)).all())


class ChannelTest(unittest.TestCase):
    def test_quantization(self):
        self.assertEqual(model.llr_value(-16), -15)
        self.assertEqual(model.llr_value(15), 15)
        values = model.Channel(3, 0.8, scale=8).llrs([0, 1] * 500)
        self.assertEqual(min(values), -16)
        self.assertEqual(max(values), 15)
        load = model.load_value([-16] * 192, True, False)
        self.assertTrue((load[:Z] == 63).all() and (load[Z:] == -15).all())
        empty = model.load_value(None, True, True)
        self.assertTrue((empty[:Z] == 63).all() and not empty[Z:].any())

    def test_channel_repeats_for_a_seed(self):
        self.assertEqual(model.Channel(9, 0.5).llrs([0] * 50), model.Channel(9, 0.5).llrs([0] * 50))


def live_window(values, joined=False, known=()):
    """A window whose eight slots hold the given posterior arrays."""
    window = Window()
    window.joined = joined
    for number, value in enumerate(values):
        position = WindowPosition(number, number, number in known, False, 0, np.array(value, dtype=np.int64))
        position.reload()
        window.positions[number] = position
    window.newest = len(values) - 1
    return window


def reference_row(values, written, old, offset, limit=model.R_MAX):
    """Scalar layer update of one row: values and old messages of 12 edges."""
    q = [values[e] - old[e] if written[e] else values[e] for e in range(12)]
    magnitude = [min(abs(v), limit) for v in q]
    idx = magnitude.index(min(magnitude))
    min2 = min(magnitude[e] for e in range(12) if e != idx)
    m1 = max(magnitude[idx] - offset, 0)
    m2 = max(min2 - offset, 0)
    parity = sum(v < 0 for v in q) % 2
    new = []
    for e in range(12):
        size = m2 if e == idx else m1
        negative = (parity + (q[e] < 0)) % 2
        new.append(-size if negative else size)
    result = [max(-63, min(63, q[e] + new[e])) if written[e] else values[e] for e in range(12)]
    return result, new, m1, m2, idx


class LayerTest(unittest.TestCase):
    def test_layer_update_matches_scalar_rule(self):
        rng = np.random.default_rng(4)
        values = [rng.integers(-63, 64, 192) for _ in range(8)]
        window = live_window(values, known=(3,))
        window.config = Config(2, DEFAULT_CONFIG.shifts)
        window.bits = model.edge_bits(window.config)
        for layer in (1, 3, 1, 4, 0, 5, 3):
            before = {n: p.posterior.copy() for n, p in window.positions.items()}
            owner = window.slot(layer)
            old = np.zeros((Z, 12), dtype=np.int64)
            if owner.valid:
                size = np.where(np.arange(12)[None, :] == owner.idx[:, None], owner.m2[:, None], owner.m1[:, None])
                old = np.where(owner.sign, -size, size)
            window.update(layer)
            for r in range(Z):
                slots = [layer - 2 + e // 4 for e in range(12)]
                bits = [window.bits[r, e] for e in range(12)]
                row = [int(before[window.newest - 5 + s][b]) for s, b in zip(slots, bits)]
                written = [0 <= s <= 5 and not (window.slot(s).known and e % 4 == 0)
                           for e, s in enumerate(slots)]
                result, new, m1, m2, idx = reference_row(row, written, list(old[r]), 2)
                for e in range(12):
                    got = window.slot(slots[e]).posterior[bits[e]]
                    self.assertEqual(got, result[e], (layer, r, e))
                self.assertEqual((owner.m1[r], owner.m2[r], owner.idx[r]), (m1, m2, idx))

    def test_ties_and_offset_floor(self):
        row = [5, -3, 3, 7, 3, 9, 9, 9, 9, 9, 9, 1]
        result, new, m1, m2, idx = reference_row(row, [True] * 12, [0] * 12, 1)
        self.assertEqual((idx, m1, m2), (11, 0, 2))
        row = [4, -3, 3] + [9] * 9
        _, new, m1, m2, idx = reference_row(row, [True] * 12, [0] * 12, 1)
        self.assertEqual((idx, m1, m2), (1, 2, 2))
        self.assertEqual(new[0], -2)
        self.assertEqual(new[1], 2)

    def test_message_magnitude_limit(self):
        self.assertEqual(model.R_MAX, 15)
        row = [40, -38, 20, 17, 63, 63, 63, 63, 63, 63, 63, 63]
        _, new, m1, m2, idx = reference_row(row, [True] * 12, [0] * 12, 1)
        self.assertEqual((idx, m1, m2), (0, 14, 14))
        self.assertEqual(max(abs(v) for v in new), 14)
        values = [np.full(192, 60) for _ in range(8)]
        window = live_window(values)
        window.update(0)
        owner = window.slot(0)
        self.assertTrue((owner.m1 == 14).all() and (owner.m2 == 14).all())
        self.assertTrue((window.slot(0).posterior == 63).all())

    def test_past_and_known_columns_are_never_corrected(self):
        # Slot -2 holds +6 everywhere. Were it corrected by the owner's old
        # message (+5), the second update would see 1 there and add nothing.
        target = np.full(192, 20)
        target[:Z] = 63
        values = [np.full(192, 6), np.full(192, 20), target] + [np.full(192, 20) for _ in range(5)]
        window = live_window(values, known=(2,))
        window.update(0)
        window.update(0)
        self.assertTrue((window.slot(-2).posterior == 6).all())
        self.assertTrue((window.slot(-1).posterior == 20).all())
        self.assertTrue((window.slot(0).posterior[:Z] == 63).all())
        self.assertTrue((window.slot(0).posterior[Z:] == 25).all())

    def test_not_live_slots_read_known_zero_or_unknown(self):
        # Eight edges read the not-live value and four read -10 in slot 0.
        # Known zero (+63) gives those four -9 each, unknown (0) gives 0.
        values = [np.full(192, -10) for _ in range(8)]
        for joined, expected in ((False, -19), (True, -10)):
            window = live_window(values, joined=joined)
            window.slot(-2).live = False
            window.slot(-1).live = False
            window.update(0)
            self.assertTrue((window.slot(0).posterior == expected).all(), joined)
            self.assertTrue((window.slot(-1).posterior == -10).all())


def simple_stream(count, sigma=0.3, seed=5, start=64, config=DEFAULT_CONFIG):
    sc = Scenario("unit", seed)
    tx = Transmitter(config, seed, sigma, tag=3)
    sent = [sc.send(tx, start + 48 * k, restart=k == 0) for k in range(count)]
    return sc, sent


class StreamTest(unittest.TestCase):
    def test_clean_stream_decodes_at_fixed_latency(self):
        sc, sent = simple_stream(20)
        sc.stop(64 + 48 * 19 + 20)
        sc.run()
        self.assertEqual(sc.block.failures, [])
        for output in sc.block.outputs:
            self.assertEqual(output.edge, output.entry.edge + model.LATENCY)
        for tx in sent[:14]:
            output = sc.output_of(tx)
            self.assertTrue(not output.fail and (output.data == tx.info).all())
        beats = [edge for edge, _ in sc.block.beats]
        self.assertEqual(len(beats), 9 * 20)
        self.assertEqual(beats[:9], list(range(360, 369)))

    def test_late_position_costs_an_empty_position_and_a_framing_error(self):
        sc = Scenario("unit", 6)
        tx = Transmitter(DEFAULT_CONFIG, 6, 0.3, tag=60)
        for k in range(12):
            if k == 4:
                sc.send(tx, 64 + 48 * k + 5)
            elif k == 5:
                sc.send(tx, 64 + 48 * k, span=43)
            else:
                sc.send(tx, 64 + 48 * k, restart=k == 0)
        sc.stop(64 + 48 * 11 + 20)
        sc.run()
        block = sc.block
        self.assertEqual(block.events["MISSING_POSITIONS"], [64 + 48 * 4])
        self.assertEqual(block.events["FRAMING_ERRORS"], [64 + 48 * 4 + 5])
        empty = block.entries[4]
        self.assertTrue(empty.empty and empty.tag == 0 and empty.index == 4)
        self.assertEqual(block.entries[8].index, 8)

    def test_restart_on_the_cadence_stops_the_undecided_targets(self):
        sc, first = simple_stream(9)
        tx = Transmitter(DEFAULT_CONFIG, 7, 0.3, tag=20)
        sc.send(tx, 64 + 48 * 9, restart=True)
        sc.stop(64 + 48 * 9 + 20)
        sc.run()
        decided = [sc.output_of(tx).decided for tx in first]
        self.assertEqual(decided, [True] * 3 + [False] * 6)
        stopped = sc.output_of(first[3])
        self.assertTrue(stopped.fail and not stopped.data.any())

    def test_beats_count_from_the_fifth_edge_after_core_reset(self):
        for first, expected in ((62, 1), (61, 0)):
            sc = Scenario("unit", 8)
            sc.reset(50, make_cases.KIND_CORE_RESET, 8)
            p = Transmitter(DEFAULT_CONFIG, 8, 0.3).next()
            sc.position(p.llrs, None, 0, edges=sc.between(first, first + 40))
            sc.run()
            self.assertEqual(len(sc.block.events["DROPPED_POSITIONS"]), expected)
            self.assertEqual(len(sc.block.events["FRAMING_ERRORS"]), 0)

    def test_pending_flag_at_the_copy_edge(self):
        cases = [
            # (restart completion, write edge, write, pending after, copied)
            (64, 68, (model.ADDRESS_CONTROL, 1, 0xF), True, True),
            (64, 68, (model.ADDRESS_SHIFT[0], 0, 0xF), False, True),
            (65, 70, (model.ADDRESS_CONTROL, 1, 0xF), True, True),
            (65, 66, (model.ADDRESS_SHIFT[0], 0, 0xF), False, False),
        ]
        for end, edge, write, pending, copied in cases:
            block = Block()
            block.registers.pending = True
            block.registers.offset = 3
            sc = Scenario("unit", 9)
            p = Transmitter(DEFAULT_CONFIG, 9, 0.3).next()
            sc.position(p.llrs, end, 0, restart=True)
            beats = sc.beats
            for t in range(end + 20):
                block.clock(t, beat=beats.get(t), write=write if t == edge else None)
            self.assertEqual(block.registers.pending, pending, (end, edge))
            self.assertEqual(block.applied.offset == 3, copied, (end, edge))

    def test_core_reset_after_the_copy_keeps_the_flag(self):
        for reset, pending, offset in ((65, True, 1), (66, True, 1), (67, False, 1)):
            block = Block()
            block.registers.pending = True
            block.registers.offset = 3
            sc = Scenario("unit", 10)
            p = Transmitter(DEFAULT_CONFIG, 10, 0.3).next()
            sc.position(p.llrs, 65, 0, restart=True)
            for t in range(100):
                block.clock(t, beat=sc.beats.get(t), core_reset=8 if t == reset else None)
            self.assertEqual((block.registers.pending, block.applied.offset), (pending, offset), reset)


class EdgesTest(unittest.TestCase):
    def test_step_and_latency_follow_edges(self):
        self.assertEqual([model.step_cycles(e) for e in (1, 2, 3)], [144, 72, 48])
        self.assertEqual([model.latency(e) for e in (1, 2, 3)], [872, 440, 296])
        self.assertEqual((model.step_cycles(model.EDGES), model.latency(model.EDGES)),
                         (model.STEP_CYCLES, model.LATENCY))

    def test_stream_on_the_cadence_of_each_edge_count(self):
        for edges in (1, 2):
            step = model.step_cycles(edges)
            start = step + 16
            sc = Scenario("unit", 12, edges=edges)
            tx = Transmitter(DEFAULT_CONFIG, 12, 0.3, tag=9)
            sent = []
            for k in range(16):
                if k == 5:
                    tx.next()
                else:
                    sent.append(sc.send(tx, start + step * k, restart=k == 0, span=step))
            sc.stop(start + step * 15 + 20)
            sc.run()
            block = sc.block
            self.assertEqual([entry.edge for entry in block.entries], [start + step * k for k in range(16)])
            self.assertEqual(block.events["MISSING_POSITIONS"], [start + step * 5])
            for output in block.outputs:
                self.assertEqual(output.edge, output.entry.edge + model.latency(edges), edges)
            beats = [edge for edge, _ in block.beats]
            self.assertEqual(beats[:9], list(range(start + model.latency(edges), start + model.latency(edges) + 9)))
            for tx_position in sent[:4]:
                output = sc.output_of(tx_position)
                self.assertTrue(not output.fail and (output.data == tx_position.info).all(), edges)

    def test_a_late_position_misses_its_cadence_point(self):
        for edges, late in ((2, 40), (1, 100)):
            step = model.step_cycles(edges)
            sc = Scenario("unit", 13, edges=edges)
            tx = Transmitter(DEFAULT_CONFIG, 13, 0.3)
            start = step + 16
            for k in range(8):
                sc.send(tx, start + step * k + (late if k == 3 else 0), restart=k == 0,
                        span=step - late if k == 4 else step)
            sc.stop(start + step * 7 + 20)
            sc.run()
            self.assertEqual(sc.block.events["MISSING_POSITIONS"], [start + step * 3], edges)
            self.assertEqual(sc.block.events["FRAMING_ERRORS"], [start + step * 3 + late], edges)


class SaturationTest(unittest.TestCase):
    def test_one_channel_error_in_a_saturated_stream(self):
        # Full-scale LLRs hold every posterior at +-63. With messages of
        # magnitude up to 31 the one wrong sign flips positions 9 and 10.
        sc, _ = make_cases.saturated_stream()
        outputs = [o for o in sc.block.outputs if o.entry.label is not None]
        self.assertEqual(len(outputs), 24)
        wrong = [(o.entry.index, int((o.data != o.entry.label.info).sum()))
                 for o in outputs if not o.fail and (o.data != o.entry.label.info).any()]
        self.assertEqual(wrong, [], "unflagged positions with their wrong bits")
        self.assertEqual(sc.statistics()["wrong"], 0)
        flagged = [o.entry.index for o in outputs if o.fail]
        self.assertEqual(flagged, list(range(19, 24)), "only the positions the last restart stops")
        self.assertEqual(sc.block.failures, [])

    def test_unflagged_wrong_outputs_are_counted(self):
        sc, _ = make_cases.saturated_stream()
        output = sc.output_of(sc.block.outputs[9].entry.label)
        output.data = 1 - output.data
        self.assertEqual(sc.statistics()["wrong"], 1)


class CaseTest(unittest.TestCase):
    def test_known_bits_of_decoded_positions_are_zero(self):
        sc = make_cases.workload()
        sc.run()
        decoded = [o for o in sc.block.outputs if o.decided and o.entry.known]
        self.assertGreater(len(decoded), 15)
        for output in decoded:
            self.assertFalse(output.data[:Z].any())
        statistics = sc.statistics()
        self.assertLessEqual(statistics["failures"], 6)
        self.assertEqual(statistics["wrong"], 0)

    def test_committed_cases_are_current(self):
        folder = tempfile.mkdtemp(prefix="pujili_cases_")
        try:
            subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), "--out", folder],
                           check=True, capture_output=True)
            self.assertEqual(compare_cases(folder, CASES), [])

            # the comparison itself must notice a changed word
            broken = os.path.join(folder, "workload", "expect.hex")
            with open(broken) as handle:
                lines = handle.readlines()
            line = lines[5].rstrip("\n")
            lines[5] = line[:-1] + ("0" if line[-1] != "0" else "1") + "\n"
            with open(broken, "w") as handle:
                handle.writelines(lines)
            self.assertEqual(compare_cases(folder, CASES), ["workload/expect.hex"])
        finally:
            shutil.rmtree(folder)


def compare_cases(new, committed):
    names = sorted(os.listdir(new))
    differences = []
    for name in names:
        for file in sorted(os.listdir(os.path.join(new, name))):
            a = os.path.join(new, name, file)
            b = os.path.join(committed, name, file)
            if not os.path.exists(b) or not filecmp.cmp(a, b, shallow=False):
                differences.append(f"{name}/{file}")
    return differences


if __name__ == "__main__":
    unittest.main(verbosity=2)
