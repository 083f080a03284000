import os
import random
import shutil
import tempfile
import unittest

import gen_cases
import mcc_model as model
from mcc_model import P, WORDS, ONE, ZERO

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
LANES = int(os.environ.get("LANES", "3"))
X = (0, 1, 0, 0)


def random_element(source):
    return tuple(source.randrange(P) for _ in range(4))


def page_image(source, timestamp_bits=28):
    return [(source.getrandbits(16), source.getrandbits(16), source.getrandbits(timestamp_bits))
            for _ in range(WORDS)]


def load_beats(page, image, marks=None):
    return gen_cases.load_page(page, image, marks=marks)


def products(beats):
    coefficients = []
    for beat in beats[1:5]:
        coefficients += [beat & 0x7FFFFFFF, (beat >> 31) & 0x7FFFFFFF]
    return tuple(coefficients[:4]), tuple(coefficients[4:])


class FieldTest(unittest.TestCase):
    def test_constants(self):
        self.assertEqual(P, 0x7800_0001)
        self.assertEqual(model.MONT_C, 0x45DD_DDE3)
        self.assertEqual(model.MONT_C, pow(2, 64, P))
        self.assertEqual((P * model.MONT_NEG_INV) % 2**32, 2**32 - 1)

    def test_wrap_terms(self):
        self.assertEqual(model.ext_mul(X, (0, 0, 0, 1)), (11, 0, 0, 0))
        self.assertEqual(model.ext_mul((0, 0, 1, 0), (0, 0, 0, 1)), (0, 11, 0, 0))
        self.assertEqual(model.ext_mul(ONE, X), X)
        self.assertEqual(model.ext_pow(X, 8), (121, 0, 0, 0))

    def test_extension_is_a_field(self):
        self.assertEqual(P % 4, 1)
        self.assertEqual(pow(11, (P - 1) // 2, P), P - 1)
        self.assertEqual(model.ext_pow(X, P), (0, pow(11, (P - 1) // 4, P), 0, 0))
        source = random.Random(10)
        for _ in range(3):
            self.assertEqual(model.ext_pow(random_element(source), P**4 - 1), ONE)

    def test_ring_laws(self):
        source = random.Random(11)
        for _ in range(50):
            a, b, c = (random_element(source) for _ in range(3))
            self.assertEqual(model.ext_mul(a, b), model.ext_mul(b, a))
            self.assertEqual(model.ext_mul(model.ext_mul(a, b), c), model.ext_mul(a, model.ext_mul(b, c)))
            self.assertEqual(model.ext_mul(a, model.ext_add(b, c)),
                             model.ext_add(model.ext_mul(a, b), model.ext_mul(a, c)))

    def test_fingerprint_known_answers(self):
        self.assertEqual(model.fingerprint(X, 5, 6, 7, 8), (5, 6, 7, 8))
        self.assertEqual(model.fingerprint((0, 0, 1, 0), 5, 6, 7, 8), (5 + 77, 0, 6 + 88, 0))
        self.assertEqual(model.fingerprint(ZERO, 2**30 - 1, 1, 1, 1), (2**30 - 1, 0, 0, 0))


class MontgomeryTest(unittest.TestCase):
    def test_definition(self):
        source = random.Random(20)
        inverse = pow(2**32, -1, P)
        values = [0, 1, P - 1, P, 2**31 - 1] + [source.getrandbits(31) for _ in range(500)]
        for x in values:
            for y in values[:8]:
                result = model.mont_mul(x, y)
                self.assertEqual(result, x * y * inverse % P)
                self.assertLess(result, P)

    def test_operand_range(self):
        with self.assertRaises(ValueError):
            model.mont_mul(2**31, 1)

    def test_one_and_conversion(self):
        self.assertEqual(model.mont_mul(model.MONT_C, 1), 2**32 % P)
        self.assertEqual(model.mont_mul(model.MONT_C, 0), 0)
        source = random.Random(21)
        for _ in range(100):
            x = source.randrange(P)
            self.assertEqual(model.to_mont(x), x * 2**32 % P)
            self.assertEqual(model.from_mont(model.to_mont(x)), x)

    def test_gamma_powers_land_in_montgomery_form(self):
        source = random.Random(22)
        for _ in range(20):
            beta, gamma = random_element(source), random_element(source)
            beta_mont, powers = model.mont_challenges(beta, gamma)
            self.assertEqual(beta_mont, tuple(c * 2**32 % P for c in beta))
            for k, g in enumerate(powers, start=1):
                plain = model.ext_pow(gamma, k)
                self.assertEqual(g, tuple(c * 2**64 % P for c in plain))
                x = source.getrandbits(30)
                for i in range(4):
                    self.assertEqual(model.mont_mul(g[i], x), model.to_mont(plain[i] * x))

    def test_montgomery_fold_matches_plain(self):
        source = random.Random(23)
        beta, gamma = random_element(source), random_element(source)
        beta_mont, powers = model.mont_challenges(beta, gamma)
        plain = ONE
        mont = tuple(model.to_mont(c) for c in ONE)
        for _ in range(200):
            fields = (source.getrandbits(30), source.getrandbits(16), source.getrandbits(16),
                      source.getrandbits(30))
            d = model.mont_difference(beta_mont, powers, *fields)
            self.assertEqual(tuple(model.from_mont(c) for c in d),
                             model.ext_sub(beta, model.fingerprint(gamma, *fields)))
            plain = model.fold(plain, beta, gamma, *fields)
            mont = model.mont_ext_mul(mont, d)
        self.assertEqual(tuple(model.from_mont(c) for c in mont), plain)


class BehaviourTest(unittest.TestCase):
    def setUp(self):
        source = random.Random(30)
        self.source = source
        self.beta = random_element(source)
        self.gamma = random_element(source)
        self.page = 0x2468A
        self.image = page_image(source)
        self.challenges = [model.cfg_record(model.OP_CFG_BETA, self.beta),
                           model.cfg_record(model.OP_CFG_GAMMA, self.gamma)]

    def address(self, index):
        return self.page << 11 | index

    def access(self, index, value_lo, value_hi, timestamp):
        return model.access_record(self.address(index), value_lo, value_hi, timestamp)

    def run_page(self, middle, before=None, load=None, lanes=3):
        before = self.challenges if before is None else before
        records = before + [model.open_record(self.page)] + middle + [model.close_record()]
        load = load_beats(self.page, self.image) if load is None else load
        return model.run(records, load, lanes)

    def status(self, product_beats, page=0):
        return model.decode_status(product_beats[6 * page + 5])

    def test_products_by_hand(self):
        records = [self.access(3, 1, 2, 2**28), self.access(3, 4, 5, 2**28 + 1)]
        sweep, beats = self.run_page(records)
        read_tuples = [(self.address(3),) + self.image[3], (self.address(3), 1, 2, 2**28)]
        write_tuples = [(self.address(3), 1, 2, 2**28), (self.address(3), 4, 5, 2**28 + 1)]
        final = list(self.image)
        final[3] = (4, 5, 2**28 + 1)
        for index in range(WORDS):
            write_tuples.append((self.address(index),) + self.image[index])
            read_tuples.append((self.address(index),) + final[index])
        expected = []
        for tuples in (read_tuples, write_tuples):
            product = ONE
            for fields in tuples:
                difference = model.ext_sub(self.beta, model.fingerprint(self.gamma, *fields))
                product = model.ext_mul(product, difference)
            expected.append(product)
        self.assertEqual(products(beats), tuple(expected))
        self.assertEqual(sweep[4], (2**28 + 1) << 32 | 5 << 16 | 4)

    def test_beat_framing(self):
        sweep, beats = self.run_page([])
        self.assertEqual(len(sweep), WORDS + 1)
        self.assertEqual(sweep[0], model.FIRST_MARK | self.page)
        self.assertEqual(beats[0], model.FIRST_MARK | self.page)
        self.assertTrue(all(beat >> 62 == 0 for beat in sweep[1:WORDS]))
        self.assertEqual(sweep[WORDS] >> 62, 2)
        self.assertEqual([beat >> 62 for beat in beats], [1, 0, 0, 0, 0, 2])
        self.assertEqual(beats[5], model.LAST_MARK | 3 << 59)
        read, write = products(beats)
        self.assertEqual(read, write)
        self.assertNotEqual(read, ZERO)

    def test_violations(self):
        records = [self.access(1, 0, 0, self.image[1][2]),
                   self.access(2, 0, 0, self.image[2][2] + 1),
                   self.access(2, 0, 0, self.image[2][2] + 1),
                   self.access(9, 0, 0, 2**30 - 1),
                   self.access(9, 0, 0, 2**29)]
        _, beats = self.run_page(records)
        status = self.status(beats)
        self.assertEqual(status["violations"], 3)
        self.assertEqual(status["first_violation"], 1)
        read, write = products(beats)
        self.assertEqual(read, write)

    def test_rejected_records_change_nothing(self):
        reference_sweep, reference_beats = self.run_page([self.access(4, 1, 1, 2**28)])
        other_page = model.access_record((self.page ^ 1) << 11 | 4, 7, 7, 2**28 + 5)
        noise = [model.cfg_record(model.OP_CFG_BETA, random_element(self.source)),
                 model.open_record(self.page),
                 other_page,
                 model.reserved_record(0x9, 2**100)]
        sweep, beats = self.run_page([self.access(4, 1, 1, 2**28)] + noise)
        self.assertEqual(sweep, reference_sweep)
        self.assertEqual(beats[:5], reference_beats[:5])
        status = self.status(beats)
        self.assertEqual(status["rejected"], 4)
        self.assertEqual(status["flags"], model.ORDER | model.PAGE | model.OPCODE)

    def test_field_keeps_challenge(self):
        bad_gamma = self.gamma[:1] + (P,) + self.gamma[2:]
        before = self.challenges + [model.cfg_record(model.OP_CFG_GAMMA, bad_gamma),
                                    model.access_record(5, 0, 0, 1), model.close_record()]
        _, beats = self.run_page([], before=before)
        _, reference = self.run_page([])
        self.assertEqual(beats[:5], reference[:5])
        status = self.status(beats)
        self.assertEqual(status["flags"], model.FIELD | model.IDLE)
        self.assertEqual(status["rejected"], 3)

    def test_no_challenge(self):
        for before in ([], self.challenges[:1], self.challenges[1:],
                       self.challenges[:1] + [model.cfg_record(model.OP_CFG_GAMMA, (P, 0, 0, 0))]):
            sweep, beats = self.run_page([self.access(0, 1, 1, 0)], before=before)
            self.assertEqual(beats[1:5], [0, 0, 0, 0])
            self.assertTrue(self.status(beats)["flags"] & model.NO_CHALLENGE)
            self.assertEqual(self.status(beats)["violations"], 1)
            self.assertEqual(len(sweep), WORDS + 1)

    def test_header_search(self):
        lookalike = model.word_beat(self.page & 0xFFFF, self.page >> 16, 0)
        load = ([lookalike, model.header_beat(self.page ^ 4)]
                + [model.LAST_MARK | model.FIRST_MARK | self.page]
                + [model.header_beat(self.page, 2**43 - 1)]
                + load_beats(self.page, self.image)[1:])
        sweep, beats = self.run_page([], load=load)
        _, reference = self.run_page([])
        self.assertEqual(beats[:5], reference[:5])
        self.assertEqual(self.status(beats)["dropped"], 3)

    def test_load_marks(self):
        header_like = {5: (True, False)}
        early_last = {100: (False, True)}
        missing_last = {WORDS - 1: (False, False)}
        for marks, flag in ((header_like, model.LOAD_FIRST), (early_last, model.LOAD_LAST),
                            (missing_last, model.LOAD_LAST)):
            _, beats = self.run_page([], load=load_beats(self.page, self.image, marks))
            self.assertEqual(self.status(beats)["flags"], flag)

    def test_counts_saturate(self):
        status = model.Status()
        for index in range(70000):
            status.violation((index + 3) % WORDS)
        for _ in range(5000):
            status.reject(model.OPCODE)
            status.drop()
        fields = model.decode_status(status.word(3))
        self.assertEqual(fields["violations"], 0xFFFF)
        self.assertEqual(fields["first_violation"], 3)
        self.assertEqual(fields["rejected"], 0xFFF)
        self.assertEqual(fields["dropped"], 0xFFF)

    def test_counts_clear_at_status(self):
        records = (self.challenges + [model.reserved_record(0)] + [model.open_record(self.page)]
                   + [self.access(1, 0, 0, 0), model.close_record()]
                   + [model.open_record(self.page), model.close_record()])
        load = [0] + load_beats(self.page, self.image) * 2
        _, beats = model.run(records, load)
        first, second = self.status(beats, 0), self.status(beats, 1)
        self.assertEqual((first["violations"], first["rejected"], first["dropped"]), (1, 1, 1))
        self.assertEqual(first["flags"], model.OPCODE)
        self.assertEqual((second["violations"], second["rejected"], second["dropped"]), (0, 0, 0))
        self.assertEqual(second["flags"], 0)

    def test_lanes_field(self):
        _, beats = self.run_page([], lanes=4)
        self.assertEqual(self.status(beats)["lanes"], 4)
        with self.assertRaises(ValueError):
            self.run_page([], lanes=2)

    def test_load_stream_must_balance(self):
        with self.assertRaises(model.LoadStarved):
            self.run_page([], load=load_beats(self.page, self.image)[:-1])
        with self.assertRaises(ValueError):
            self.run_page([], load=load_beats(self.page, self.image) + [0])


class CasesTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.cases = gen_cases.build()

    def statuses(self, name):
        beats = self.cases[name]["prd.hex"][0]
        return [model.decode_status(beats[k]) for k in range(5, len(beats), 6)]

    def test_committed_cases_match_model(self):
        names = sorted(name for name in os.listdir(CASES_DIR)
                       if os.path.isdir(os.path.join(CASES_DIR, name)))
        self.assertEqual(names, sorted(self.cases))
        for name in names:
            folder = os.path.join(CASES_DIR, name)
            sweep, beats = model.run(model.read_hex(os.path.join(folder, "rec.hex"), 32),
                                     model.read_hex(os.path.join(folder, "pld.hex"), 16), LANES)
            self.assertEqual(model.compare_beats(model.read_hex(os.path.join(folder, "swp.hex"), 16), sweep), [])
            self.assertEqual(model.compare_beats(model.read_hex(os.path.join(folder, "prd.hex"), 16), beats), [])

    def test_wrong_expected_value_fails(self):
        beats = self.cases["one_page"]["prd.hex"][0]
        expected = list(beats)
        expected[1] ^= 1 << 7
        self.assertEqual(model.compare_beats(expected, beats), [(1, expected[1], beats[1])])
        self.assertEqual(len(model.compare_beats(expected[:-1], beats)), 2)

    def test_tree_comparison_fails_on_change(self):
        with tempfile.TemporaryDirectory() as scratch:
            generated = os.path.join(scratch, "generated")
            committed = os.path.join(scratch, "committed")
            gen_cases.write_cases(generated, self.cases)
            shutil.copytree(generated, committed)
            self.assertEqual(gen_cases.compare_trees(generated, committed), [])
            path = os.path.join(committed, "two_pages", "prd.hex")
            with open(path) as handle:
                lines = handle.read().splitlines()
            lines[3] = f"{int(lines[3], 16) ^ 1:016x}"
            with open(path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            problems = gen_cases.compare_trees(generated, committed)
            self.assertEqual(len(problems), 1)
            self.assertIn("two_pages/prd.hex:4", problems[0])
            shutil.rmtree(os.path.join(committed, "no_challenge"))
            self.assertEqual(len(gen_cases.compare_trees(generated, committed)), 2)

    def test_generation_is_repeatable(self):
        self.assertEqual(gen_cases.build(), self.cases)

    def test_cases_reach_their_corners(self):
        one_page = self.statuses("one_page")
        self.assertGreaterEqual(one_page[0]["violations"], 5)
        self.assertEqual(one_page[0]["flags"], 0)

        two_pages = self.statuses("two_pages")
        self.assertEqual([status["dropped"] for status in two_pages], [5, 1])
        self.assertEqual([status["flags"] for status in two_pages], [0, 0])

        errors = self.statuses("protocol_errors")
        every_flag = (model.ORDER | model.IDLE | model.PAGE | model.OPCODE | model.FIELD
                      | model.LOAD_LAST | model.LOAD_FIRST)
        self.assertEqual(errors[0]["flags"], every_flag)
        self.assertEqual((errors[0]["rejected"], errors[0]["dropped"]), (0xFFF, 0xFFF))
        self.assertEqual(errors[1]["flags"], model.LOAD_LAST)
        self.assertEqual((errors[1]["violations"], errors[1]["rejected"], errors[1]["dropped"]), (0, 0, 0))

        beats = self.cases["no_challenge"]["prd.hex"][0]
        self.assertEqual(beats[1:5], [0, 0, 0, 0])
        read, write = products(beats[6:])
        self.assertEqual(read, write)
        self.assertNotEqual(read, ZERO)
        statuses = self.statuses("no_challenge")
        self.assertEqual(statuses[0]["flags"], model.NO_CHALLENGE | model.FIELD)
        self.assertEqual(statuses[1]["flags"], 0)

        for name in self.cases:
            beats = self.cases[name]["prd.hex"][0]
            for page in range(0, len(beats), 6):
                read, write = products(beats[page:page + 6])
                self.assertEqual(read, write, name)


if __name__ == "__main__":
    unittest.main()
