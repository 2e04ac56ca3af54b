#!/usr/bin/env python3
import os
import re
import sys
import unittest
from fractions import Fraction
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_code
import nitre_model as model

INTERFACE = Path(__file__).resolve().parent.parent / "doc" / "interface.rst"

# NITRE_MODEL_PLANT=<test name> feeds that test a bad input, to show that it fails
PLANT = os.environ.get("NITRE_MODEL_PLANT", "")


def planted(name):
    return PLANT == name


def random_data(seed):
    rng = np.random.default_rng(seed)
    return [int(v) for v in rng.integers(0, 1 << 62, model.DATA_COLUMNS, dtype=np.uint64) << np.uint64(2)]


# the simple table of doc/interface.rst whose header starts with the given words, as rows of cells
def interface_table(heading):
    lines = INTERFACE.read_text().splitlines()
    for start, line in enumerate(lines):
        if not (set(line) <= {"=", " "} and "=" in line):
            continue
        if not lines[start + 1].split()[:len(heading)] == heading:
            continue
        spans = [(m.start(), m.end()) for m in re.finditer("=+", line)]
        rows = []
        for body in lines[start + 3:]:
            if set(body) <= {"=", " "}:
                return rows
            cells = [body[a:b if k < len(spans) - 1 else None].strip() for k, (a, b) in enumerate(spans)]
            rows.append(cells)
    raise LookupError("no table headed %s in %s" % (" ".join(heading), INTERFACE))


def normalization_rows():
    rows = {}
    for code, factor, _, magnitudes in interface_table(["Code", "Factor"]):
        rows[int(code)] = (Fraction(factor), tuple(int(m) for m in magnitudes.split()))
    return rows


# row by row, with the parity checks recomputed after every write-back
def reference_decode(planes, level, table, limit, code=0):
    bits = [[[(planes[p][c] >> j) & 1 for p in range(level + 1)] for j in range(model.Z)]
            for c in range(model.COLUMNS)]
    app = [[table[model.LEVEL_BASE[level] + sum(b << p for p, b in enumerate(bits[c][j]))]
            for j in range(model.Z)] for c in range(model.COLUMNS)]
    checks = {}

    def decisions():
        return [sum((1 << j) for j in range(model.Z) if app[c][j] < 0) for c in range(model.COLUMNS)]

    for iteration in range(1, limit + 1):
        for layer in range(model.LAYERS):
            order = model.CODE.read_order[layer]
            q = [[0] * model.Z for _ in order]
            for row in range(model.Z):
                values = []
                for edge, (column, shift) in enumerate(order):
                    old = checks.get((layer, edge, row), 0)
                    values.append(model.saturate(app[column][(row + shift) % model.Z] - old))
                messages = model.check_messages(values, code)
                for edge, (column, shift) in enumerate(order):
                    checks[(layer, edge, row)] = messages[edge]
                    q[edge][row] = model.saturate(values[edge] + messages[edge])
            for count, position in enumerate(model.CODE.write_order[layer]):
                column, shift = order[position]
                for row in range(model.Z):
                    app[column][(row + shift) % model.Z] = q[position][row]
                final = layer == model.LAYERS - 1 and count == model.LAYER_DEGREE - 1
                if (iteration > 1 or final) and model.is_codeword(decisions()):
                    return model.DecodeResult(decisions(), True, iteration, level, (layer, count))
    return model.DecodeResult(decisions(), False, limit, level, (model.LAYERS - 1, model.LAYER_DEGREE - 1))


class CodeTest(unittest.TestCase):
    def test_structure(self):
        code = gen_code.build_code()
        if planted("structure"):
            code.shifts[3][code.layer_columns(3)[0]] = None
        self.assertEqual(gen_code.verify_structure(code), [])

    def test_generated_files(self):
        code = gen_code.build_code()
        table = gen_code.table_text(code)
        if planted("generated_files"):
            table = table.replace("layer 0 read", "layer 0 reads")
        self.assertEqual(gen_code.TABLE_PATH.read_text(), table)
        self.assertEqual(gen_code.PACKAGE_PATH.read_text(), gen_code.package_text(code))

    def test_schedule(self):
        code = gen_code.build_code()
        if planted("schedule"):
            code = gen_code.bad_order(code)
        result = gen_code.simulate(code, 3, 216)
        self.assertLessEqual(max(result["iteration_cycles"]), gen_code.ITERATION_BOUND)
        self.assertLess(result["layer_buffer_peak"], gen_code.LAYER_BUFFER_ENTRIES)

    # figures that the status word reports: a clean hard read, a decode that stops at write-back 12 of
    # layer 15 of its third iteration, and one that runs to its limit at level 2
    def test_cycle_counts(self):
        clean = model.DecodeResult([], True, 1, 0, (15, 33))
        partial = model.DecodeResult([], True, 3, 0, (15, 12))
        limited = model.DecodeResult([], False, 10, 2, (15, 33))
        early = model.DecodeResult([], True, 4, 1, (2, 5))
        if planted("cycle_counts"):
            partial = partial._replace(stop=(15, 13))
        self.assertEqual(model.cycle_counts(clean), (144, 1162, 9))
        self.assertEqual(model.cycle_counts(partial), (144, 1120, 9))
        self.assertEqual(model.cycle_counts(limited), (216, 1162, 9))
        self.assertEqual(model.cycle_counts(early), (144, 1088, 9))


class ArithmeticTest(unittest.TestCase):
    def test_encoder(self):
        for seed in range(4):
            codeword = model.encode(random_data(seed))
            if planted("encoder"):
                codeword[130] ^= 1 << 5
            self.assertTrue(model.is_codeword(codeword))

    def test_clean_codeword(self):
        codeword = model.encode(random_data(7))
        planes = [codeword, [0] * model.COLUMNS, [0] * model.COLUMNS]
        if planted("clean_codeword"):
            planes[0] = list(codeword)
            planes[0][3] ^= model.MASK64
        result = model.decode(planes, 0, model.reset_table(), 20)
        self.assertTrue(result.converged)
        self.assertEqual(result.iterations, 1)
        self.assertEqual(result.decisions, codeword)

    def test_tie_rule(self):
        magnitudes = [9, 4, 15, 4, 6]
        if planted("tie_rule"):
            magnitudes = [9, 4, 15, 3, 6]
        self.assertEqual(model.track_minima(magnitudes), (4, 4, 1))
        self.assertEqual(model.track_minima([15] * 34), (15, 15, 0))
        self.assertEqual(model.check_messages([-5, 2, 2, 9]), [2, -2, -2, -2])

    def test_vector_update(self):
        rng = np.random.default_rng(3)
        q = rng.integers(-20, 21, (model.LAYER_DEGREE, model.Z)).astype(np.int16)
        q[:, 0] = 3
        q[5, 1] = q[9, 1] = -1
        messages = model._layer_update(q)
        if planted("vector_update"):
            messages[0, 0] += 1
        for row in range(model.Z):
            self.assertEqual(messages[:, row].tolist(), model.check_messages(q[:, row].tolist()))

    def test_against_reference(self):
        cases = [(model.make_codeword(0, 0.004), 0, model.reset_table(), 4, 0),
                 (model.make_codeword(3, 0.016), 2, model.soft_table(0.016), 2, 0),
                 (model.make_codeword(4, 0.006), 0, [15, -15] + [0] * 14, 3, 2),
                 (model.make_codeword(6, 0.016), 1, model.soft_table(0.016), 2, 3)]
        for codeword, level, table, limit, code in cases:
            result = model.decode(codeword.planes, level, table, limit, code=code)
            if planted("against_reference"):
                table = model.reset_table()
            self.assertEqual(result, reference_decode(codeword.planes, level, table, limit, code))

    def test_normalization_table(self):
        rows = normalization_rows()
        tables = [list(row) for row in model.NORMALIZATION]
        if planted("normalization_table"):
            tables[2] = [(m >> 1) + (m >> 3) for m in range(16)]
        self.assertEqual(sorted(rows), [0, 1, 2, 3])
        for code, (factor, magnitudes) in rows.items():
            self.assertEqual(tables[code], list(magnitudes))
            self.assertEqual([model.normalize(m, code) for m in range(16)], tables[code])
            self.assertEqual(list(magnitudes), [-(-factor * m // 1) for m in range(16)])
        self.assertEqual(model.normalize(15), 12)
        for m in range(16):
            self.assertTrue(tables[1][m] >= tables[0][m] >= tables[2][m] >= tables[3][m])
        self.assertEqual([m for m in range(16) if tables[0][m] != tables[1][m]][0], 4)
        self.assertEqual([m for m in range(16) if tables[2][m] != tables[3][m]][0], 2)

    def test_vector_codes(self):
        rng = np.random.default_rng(4)
        q = rng.integers(-18, 19, (model.LAYER_DEGREE, model.Z)).astype(np.int16)
        for code in range(4):
            messages = model._layer_update(q, code)
            if planted("vector_codes") and code == 3:
                messages = model._layer_update(q, 2)
            for row in range(model.Z):
                self.assertEqual(messages[:, row].tolist(), model.check_messages(q[:, row].tolist(), code))

    def test_saturation(self):
        self.assertEqual(model.saturate(200), 127)
        self.assertEqual(model.saturate(-128), -127)
        self.assertEqual(model.normalize(15), 12)
        self.assertEqual(model.normalize(3), 3)
        values = np.full((model.LAYER_DEGREE, model.Z), 120, dtype=np.int16)
        values[:, 1] = -120
        old_messages = np.full((model.LAYER_DEGREE, model.Z), -12, dtype=np.int16)
        old_messages[:, 1] = 12
        q, messages, updated = model.layer_step(values, old_messages)
        if planted("saturation"):
            updated[0, 1] = -128
        self.assertEqual(q[:, 0].tolist(), [127] * model.LAYER_DEGREE)
        self.assertEqual(q[:, 1].tolist(), [-127] * model.LAYER_DEGREE)
        self.assertEqual(updated[:, 0].tolist(), [127] * model.LAYER_DEGREE)
        self.assertEqual(updated[:, 1].tolist(), [-127] * model.LAYER_DEGREE)

    def test_app_range(self):
        # APP stays the channel LLR plus at most four messages of 12, so 8 bits never saturate
        codeword = model.make_codeword(5, 0.03)
        trace = []
        model.decode(codeword.planes, 0, [15, -15] + [0] * 14, 6, trace)
        values = [v for entry in trace for v in entry[3]]
        if planted("app_range"):
            values.append(64)
        self.assertLessEqual(max(abs(v) for v in values), 15 + 4 * 12)


class ReestimateTest(unittest.TestCase):
    def test_log_eighths(self):
        values = [model.log_eighths(x) for x in (0, 1, 2, 3, 9, 15, 1024)]
        if planted("log_eighths"):
            values[4] = 24
        self.assertEqual(values, [0, 0, 8, 12, 25, 31, 80])

    def test_erased_page(self):
        codeword = [model.MASK64] * model.COLUMNS
        codeword[17] &= ~0b11111
        planes = model.read_planes(codeword, 1, 0.005)
        decisions = list(codeword)
        if planted("erased_page"):
            decisions = [model.MASK64 ^ 0xFFFF] * model.COLUMNS
        self.assertEqual(model.reestimate(model.reset_table(), 0, planes, decisions), model.reset_table())

    def test_all_zero_data(self):
        codeword = model.encode([0] * model.DATA_COLUMNS)
        self.assertEqual(codeword, [0] * model.COLUMNS)
        planes = model.read_planes(codeword, 2, 0.005)
        decisions = list(codeword)
        if planted("all_zero_data"):
            decisions = [model.MASK64 if c % 2 else 0 for c in range(model.COLUMNS)]
        for level in range(3):
            self.assertEqual(model.reestimate(model.reset_table(), level, planes, decisions),
                             model.reset_table())

    def test_normal_page(self):
        codeword = model.make_codeword(11, 0.005)
        decisions = codeword.codeword
        if planted("normal_page"):
            decisions = [0] * model.COLUMNS
        table = model.reestimate(model.reset_table(), 0, codeword.planes, decisions)
        self.assertNotEqual(table, model.reset_table())
        self.assertEqual(table[2:], model.reset_table()[2:])
        counts = model.bin_counts(codeword.planes, 0, decisions)
        zeros = counts[0][0] + counts[1][0]
        ones = counts[0][1] + counts[1][1]
        expected = (model.log_eighths(counts[0][0]) - model.log_eighths(counts[0][1])
                    - model.log_eighths(zeros) + model.log_eighths(ones) + 4) // 8
        self.assertEqual(table[0], max(-15, min(15, expected)))


class BlockTest(unittest.TestCase):
    def test_one_codeword(self):
        block = model.Block()
        codeword = model.make_codeword(21, 0.002)
        outputs = block.send(model.plane_packet(5, 1, 0, codeword.planes[0]))
        self.assertEqual(model.status_fields(outputs[0][1][0])["event"], model.EVENT_BEFORE_RESTART)
        self.assertEqual(block.send(model.config_packet([(0x101, 9)], restart=True)), [])
        beats = model.plane_packet(5, 1, 0, codeword.planes[0])
        if planted("one_codeword"):
            beats = beats[:-2] + [(beats[-1][0], 0, 1)]
        outputs = block.send(beats)
        self.assertEqual(len(outputs), 1)
        kind, words = outputs[0]
        self.assertEqual(kind, "packet")
        self.assertEqual(words[:model.DATA_COLUMNS], codeword.data)
        fields = model.status_fields(words[-1])
        self.assertEqual((fields["tag"], fields["page"], fields["level"], fields["converged"],
                          fields["event"]), (5, 1, 0, True, model.EVENT_DECODED))

    def test_escalation(self):
        raw_ber = 0.016
        table = model.soft_table(raw_ber)
        codeword = model.search(model.converges_at(2), raw_ber, table, seeds=20)[0]
        block = model.Block()
        writes = model.table_writes(2, table) + [(model.ADDRESS_POLICY, 2)]
        block.send(model.config_packet(writes, restart=True))
        outputs = block.send(model.plane_packet(9, 2, 0, codeword.planes[0]))
        self.assertEqual(outputs, [("request", model.request_word(9, 2, 1))])
        self.assertEqual(model.status_fields(block.send(model.plane_packet(9, 2, 2, codeword.planes[2]))[0][1][0])["event"],
                         model.EVENT_NO_SLOT_WAITS)
        outputs = block.send(model.plane_packet(9, 2, 1, codeword.planes[1]))
        self.assertEqual(outputs, [("request", model.request_word(9, 2, 2))])
        outputs = block.send(model.plane_packet(9, 2, 2, codeword.planes[2]))
        words = outputs[0][1]
        if planted("escalation"):
            words = words[:-1] + [words[-1] ^ (1 << 14)]
        fields = model.status_fields(words[-1])
        self.assertEqual((fields["level"], fields["converged"]), (2, True))
        self.assertEqual(words[:model.DATA_COLUMNS], codeword.data)
        self.assertEqual(block.tables[2], table)

    def test_errors(self):
        block = model.Block()
        block.send(model.config_packet([(0x100, 0), (0x110, 7), (0x21, 0x10)], restart=True))
        self.assertEqual((block.limits[0], block.highest_level, block.reestimate_enabled), (0, 2, True))
        self.assertEqual(block.tables[2][1], -15)

        first = model.make_codeword(1, 0.016)
        second = model.make_codeword(2, 0.016)
        third = model.make_codeword(3, 0.016)

        def events(beats):
            return [(kind, model.status_fields(words[-1])["event"] if kind == "packet" else words)
                    for kind, words in block.send(beats)]

        self.assertEqual(events(model.plane_packet(7, 3, 0, first.planes[0])),
                         [("request", model.request_word(7, 3, 1))])
        self.assertEqual(events(model.plane_packet(8, 1, 0, second.planes[0])),
                         [("request", model.request_word(8, 1, 1))])
        beats = model.plane_packet(9, 2, 0, third.planes[0])
        if planted("errors"):
            beats = model.plane_packet(7, 3, 1, first.planes[1])
        outputs = block.send(beats)
        self.assertEqual(outputs, [("packet", [model.status_word(9, 2, 0, status_only=True,
                                                                 event=model.EVENT_NO_FREE_SLOT)])])
        self.assertEqual(events(model.plane_packet(7, 3, 2, first.planes[2])),
                         [("packet", model.EVENT_NO_SLOT_WAITS)])
        self.assertEqual(events(model.plane_packet(7, 3, 3, first.planes[2])),
                         [("packet", model.EVENT_MALFORMED)])
        self.assertEqual(events(model.plane_packet(7, 3, 1, first.planes[1])[:-5] + [(0, 0, 1)]),
                         [("packet", model.EVENT_MALFORMED)])
        self.assertEqual(events([(5 << 60, 1, 0), (0, 0, 1)]), [("packet", model.EVENT_MALFORMED)])
        self.assertEqual(events([(0, 0, 0), (0, 0, 1)]), [("packet", model.EVENT_MALFORMED)])
        self.assertEqual(events([(model.KIND_CONFIG << 60, 1, 0), (model.KIND_CONFIG << 60, 1, 1)]),
                         [("packet", model.EVENT_MALFORMED)])

        block.send(model.plane_packet(7, 3, 1, first.planes[1])[:20])
        self.assertEqual(block.reset_decoder(), [("packet", [model.status_word(status_only=True,
                                                                               event=model.EVENT_DECODER_RESET)])])
        self.assertEqual(block.send(model.plane_packet(7, 3, 1, first.planes[1])[20:]), [])
        self.assertEqual(block.tables[2], model.reset_table())
        self.assertEqual(events(model.config_packet([(0x100, 1)])), [("packet", model.EVENT_BEFORE_RESTART)])
        self.assertEqual(block.send(model.plane_packet(8, 1, 1, second.planes[1])),
                         [("packet", [model.status_word(8, 1, 1, status_only=True,
                                                        event=model.EVENT_BEFORE_RESTART)])])

    # two codewords of one tag on pages 1 and 2 wait for their first soft reads, answered in the other
    # order, and a soft plane of page 3 finds no slot
    def test_soft_page(self):
        raw_ber = 0.016
        table = model.soft_table(raw_ber)
        pair = model.search(model.converges_at(1), raw_ber, table, 2, (1, 10, 10), seeds=40)
        block = model.Block()
        writes = model.table_writes(1, table) + model.table_writes(2, table) + [(0x100, 1), (model.ADDRESS_POLICY, 1)]
        block.send(model.config_packet(writes, restart=True))
        self.assertEqual(block.send(model.plane_packet(0x321, 1, 0, pair[0].planes[0])),
                         [("request", model.request_word(0x321, 1, 1))])
        self.assertEqual(block.send(model.plane_packet(0x321, 2, 0, pair[1].planes[0])),
                         [("request", model.request_word(0x321, 2, 1))])
        self.assertEqual(block.send(model.plane_packet(0x321, 3, 1, pair[0].planes[1])),
                         [("packet", [model.status_word(0x321, 3, 1, status_only=True,
                                                        event=model.EVENT_NO_SLOT_WAITS)])])
        second_page = 1 if planted("soft_page") else 2
        words = block.send(model.plane_packet(0x321, second_page, 1, pair[1].planes[1]))[0][1]
        self.assertEqual(words[:model.DATA_COLUMNS], pair[1].data)
        self.assertEqual(model.status_fields(words[-1])["page"], 2)
        words = block.send(model.plane_packet(0x321, 1, 1, pair[0].planes[1]))[0][1]
        self.assertEqual(words[:model.DATA_COLUMNS], pair[0].data)
        self.assertEqual(model.status_fields(words[-1])["page"], 1)
        self.assertEqual(block.slots, [None, None])

    def test_normalization_codes(self):
        raw_ber = 0.016
        table = model.soft_table(raw_ber)
        codes = (3, 1, 2)
        codeword = model.search(model.converges_at(2), raw_ber, table, seeds=40, codes=codes)[0]
        block = model.Block()
        block.send(model.config_packet(model.table_writes(1, table) + model.code_writes(codes), restart=True))
        self.assertEqual(block.codes, list(codes))
        block.send(model.config_packet([(0x123, 3), (0x120, 0x7)]))
        self.assertEqual(block.codes, [3, 1, 2])
        block.send(model.plane_packet(4, 1, 0, codeword.planes[0]))

        # the slot keeps the codes of its hard plane
        later = (0, 0, 0)
        block.send(model.config_packet(model.code_writes(later)))
        if planted("normalization_codes"):
            block.slots[0].codes = list(later)
        block.send(model.plane_packet(4, 1, 1, codeword.planes[1]))
        words = block.send(model.plane_packet(4, 1, 2, codeword.planes[2]))[0][1]
        expected = model.attempts(codeword.planes, table, codes=codes)[-1]
        self.assertEqual(words[:model.DATA_COLUMNS], expected.decisions[:model.DATA_COLUMNS])
        self.assertEqual(model.status_fields(words[-1])["iterations"], expected.iterations)
        self.assertNotEqual(model.attempts(codeword.planes, table, codes=later)[-1][:3], expected[:3])

        block.reset_decoder()
        self.assertEqual(block.codes, [0, 0, 0])
        block.send(model.config_packet(model.code_writes(codes), restart=True))
        block.reset_fabric()
        self.assertEqual(block.codes, [0, 0, 0])

    def test_run(self):
        raw_ber = 0.016
        table = model.soft_table(raw_ber)
        escalating = model.search(model.converges_at(1), raw_ber, table, seeds=20)[0]
        hard = model.make_codeword(3, 0.001)
        packets = [model.config_packet(model.table_writes(0, table) + [(model.ADDRESS_POLICY, 2)], restart=True),
                   model.plane_packet(1, 0, 0, escalating.planes[0]),
                   model.plane_packet(2, 0, 0, hard.planes[0])]
        soft_planes = {(1, 1): escalating.planes[1], (1, 2): escalating.planes[2]}
        if planted("run"):
            soft_planes[(1, 1)] = escalating.planes[2]
        outputs = model.run(packets, soft_planes)
        self.assertEqual([kind for kind, _ in outputs], ["request", "packet", "packet"])
        self.assertEqual(outputs[1][1][:model.DATA_COLUMNS], escalating.data)
        self.assertEqual(model.status_fields(outputs[1][1][-1])["level"], 1)
        self.assertEqual(outputs[2][1][:model.DATA_COLUMNS], hard.data)


if __name__ == "__main__":
    unittest.main(verbosity=2)
