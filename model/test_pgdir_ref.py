"""Reference model tests"""

import os
import random
import re
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
from pgdir_ref import (  # noqa: E402
    ACQ_OWNED, ACQ_SHARED, DATA_MASK, Directory, ECC_CLEAN, ECC_CORRECTED, ECC_ERROR,
    ECC_UNCORRECTABLE, FORMAT_ERROR, GRANT_OWNED, GRANT_SHARED, LFSR_RESET, NOT_HELD, RELEASE,
    RELEASED, SLICE_ECC_CORRECTED, SLICE_ECC_INJECT, SLICE_ECC_LOG, SLICE_ECC_UNCORRECTED,
    SLICE_LFSR, SNOOP_DOWNGRADE, SNOOP_INVALIDATE, ecc_decode, ecc_encode, lfsr_step, page_number,
    RSP_SNOOP_DOWNGRADE, RSP_SNOOP_RECALL, SHARED, Slice, lookup_word, request_word,
)

WORDS = 300


def report(text):
    print("  " + text, file=sys.stderr)


class EccTest(unittest.TestCase):

    def setUp(self):
        generator = random.Random(0x5EC)
        self.words = [0, DATA_MASK] + [generator.getrandbits(26) for _ in range(WORDS)]

    def test_zero_is_codeword(self):
        self.assertEqual(ecc_encode(0), 0)
        self.assertEqual(ecc_decode(0), (0, ECC_CLEAN))

    def test_clean_words(self):
        for data in self.words:
            self.assertEqual(ecc_decode(ecc_encode(data)), (data, ECC_CLEAN))
        report("%d clean words decoded" % len(self.words))

    def test_single_errors_corrected(self):
        for data in self.words:
            word = ecc_encode(data)
            for bit in range(32):
                self.assertEqual(ecc_decode(word ^ 1 << bit), (data, ECC_CORRECTED), "bit %d" % bit)
        report("%d single-bit errors corrected" % (32 * len(self.words)))

    def test_double_errors_detected(self):
        count = 0
        for data in self.words:
            word = ecc_encode(data)
            for first in range(32):
                for second in range(first + 1, 32):
                    _, outcome = ecc_decode(word ^ 1 << first ^ 1 << second)
                    self.assertEqual(outcome, ECC_UNCORRECTABLE, "bits %d and %d" % (first, second))
                    count += 1
        report("%d double-bit errors detected" % count)


class LfsrTest(unittest.TestCase):

    def test_maximal_length(self):
        value = lfsr_step(LFSR_RESET)
        steps = 1
        while value != LFSR_RESET:
            self.assertNotEqual(value, 0)
            value = lfsr_step(value)
            steps += 1
        self.assertEqual(steps, 65535)

    def test_write_zero_loads_one(self):
        directory = Directory()
        directory.write_register(1, SLICE_LFSR, 0)
        self.assertEqual(directory.read_register(1, SLICE_LFSR), (True, 1))

    def test_lookup_steps_once(self):
        directory = Directory()
        directory.request(request_word(page_number(0, 3, 7), 1, RELEASE, 1))
        directory.request(request_word(page_number(1, 3, 7), 1, 3, 2))
        self.assertEqual(directory.read_register(1, SLICE_LFSR), (True, lfsr_step(LFSR_RESET)))
        self.assertEqual(directory.read_register(2, SLICE_LFSR), (True, LFSR_RESET))


class DirectoryTest(unittest.TestCase):

    def setUp(self):
        self.directory = Directory()
        self.tag = 0

    def send(self, page, host, opcode, reserved=0):
        self.tag += 1
        status, completion, snoops = self.directory.request(request_word(page, host, opcode, self.tag, reserved))
        self.assertEqual(completion >> 24 & 7, status)
        self.assertEqual(completion & 0xFFFF, self.tag)
        return status, [(word & 15, word >> 4 & 3, word >> 16) for word in snoops]

    def test_owned_acquire_invalidates_others(self):
        page = page_number(0, 5, 0x123)
        for host in (1, 2, 3):
            self.assertEqual(self.send(page, host, ACQ_SHARED), (GRANT_SHARED, []))
        status, snoops = self.send(page, 2, ACQ_OWNED)
        self.assertEqual(status, GRANT_OWNED)
        self.assertEqual(snoops, [(1, SNOOP_INVALIDATE, page), (3, SNOOP_INVALIDATE, page)])

    def test_shared_acquire_downgrades_owner(self):
        page = page_number(1, 6, 0x456)
        self.send(page, 4, ACQ_OWNED)
        self.assertEqual(self.send(page, 7, ACQ_SHARED), (GRANT_SHARED, [(4, SNOOP_DOWNGRADE, page)]))
        self.assertEqual(self.send(page, 4, ACQ_SHARED), (GRANT_SHARED, []))
        self.assertEqual(self.send(page, 9, ACQ_OWNED)[1], [(4, SNOOP_INVALIDATE, page), (7, SNOOP_INVALIDATE, page)])

    def test_release_rules(self):
        page = page_number(2, 7, 0x789)
        self.assertEqual(self.send(page, 1, RELEASE), (NOT_HELD, []))
        self.send(page, 1, ACQ_SHARED)
        self.send(page, 2, ACQ_SHARED)
        self.assertEqual(self.send(page, 3, RELEASE)[0], NOT_HELD)
        self.assertEqual(self.send(page, 1, RELEASE)[0], RELEASED)
        self.assertEqual(self.send(page, 2, RELEASE)[0], RELEASED)
        self.assertEqual(self.directory.slices[2].find(7, 0x789), None)

    def test_victim_lowest_invalid_then_fewest(self):
        pages = [page_number(3, 8, 0x100 + way) for way in range(8)]
        for way, page in enumerate(pages):
            self.send(page, way, ACQ_SHARED)
            if way != 5:
                self.send(page, (way + 1) % 16, ACQ_SHARED)
        status, snoops = self.send(page_number(3, 8, 0x200), 9, ACQ_OWNED)
        self.assertEqual((status, snoops), (GRANT_OWNED, [(5, SNOOP_INVALIDATE, pages[5])]))

        # Free way 2 and check that the next miss takes it without a recall
        self.send(pages[2], 2, RELEASE)
        self.send(pages[2], 3, RELEASE)
        self.assertEqual(self.send(page_number(3, 8, 0x201), 9, ACQ_SHARED), (GRANT_SHARED, []))
        self.assertEqual(self.directory.slices[3].find(8, 0x201), 2)

    def test_victim_ties_wrap(self):
        pages = [page_number(0, 9, 0x300 + way) for way in range(8)]
        for way, page in enumerate(pages):
            self.send(page, way, ACQ_SHARED)
            if way not in (1, 4):
                self.send(page, (way + 1) % 16, ACQ_SHARED)
        for start, victim in ((5, 1), (2, 4), (4, 4), (0, 1)):
            directory = self.directory.copy()
            directory.write_register(1, SLICE_LFSR, start | 0x9990)
            _, _, snoops = directory.request(request_word(page_number(0, 9, 0x400), 12, ACQ_SHARED, 99))
            self.assertEqual([word >> 16 for word in snoops], [pages[victim]], "start %d" % start)

    def test_format_error_changes_nothing(self):
        page = page_number(0, 10, 0x55)
        before = self.directory.snapshot()[0]
        self.assertEqual(self.send(page, 1, ACQ_OWNED, reserved=1 << 70)[0], FORMAT_ERROR)
        self.assertEqual(self.send(page | 1 << 30, 1, ACQ_OWNED)[0], FORMAT_ERROR)
        self.assertEqual(self.send(page, 1, 3)[0], FORMAT_ERROR)
        self.assertEqual(self.directory.snapshot()[0], before)
        self.assertEqual(self.directory.format_errors, 3)

    def test_injected_single_error(self):
        page = page_number(1, 11, 0x66)
        self.directory.write_register(2, SLICE_ECC_INJECT, 1 | 17 << 2)
        self.send(page, 1, ACQ_SHARED)
        self.assertEqual(self.directory.read_register(2, SLICE_ECC_INJECT), (True, 17 << 2))
        self.assertEqual(self.send(page, 2, ACQ_SHARED), (GRANT_SHARED, []))
        self.assertEqual(self.send(page, 3, ACQ_SHARED), (GRANT_SHARED, []))
        self.assertEqual(self.directory.read_register(2, SLICE_ECC_CORRECTED), (True, 1))
        self.assertEqual(self.directory.read_register(2, SLICE_ECC_LOG), (True, 11 | 1 << 16))

    def test_injected_double_error(self):
        page = page_number(1, 12, 0x77)
        self.send(page, 1, ACQ_SHARED)
        self.directory.write_register(2, SLICE_ECC_INJECT, 3 | 4 << 2 | 9 << 7 | 1 << 12)
        self.send(page_number(1, 12, 0x78), 1, ACQ_SHARED)
        before = self.directory.slices[1].words[12][:]
        self.assertEqual(self.send(page, 2, ACQ_OWNED), (ECC_ERROR, []))
        self.assertEqual(self.send(page, 1, RELEASE), (ECC_ERROR, []))
        self.assertEqual(self.directory.slices[1].words[12], before)
        self.assertEqual(self.directory.read_register(2, SLICE_ECC_UNCORRECTED), (True, 2))
        self.assertEqual(self.directory.read_register(2, SLICE_ECC_LOG), (True, 12 | 1 << 8 | 3 << 15))

    def test_fewer_ways(self):
        directory = Directory(ways=6)
        for way in range(6):
            directory.request(request_word(page_number(0, 13, 0x500 + way), way, ACQ_SHARED, way))
        directory.write_register(1, SLICE_LFSR, 7)
        _, _, snoops = directory.request(request_word(page_number(0, 13, 0x600), 9, ACQ_SHARED, 9))
        self.assertEqual([word >> 16 for word in snoops], [page_number(0, 13, 0x500)])


class ChangedRuleTest(unittest.TestCase):

    def setUp(self):
        self.tag = 0

    def victim(self, host_lists, host, lfsr, skip_requester):
        """Fill set 20 of slice 0 with one page per way and return the way that a miss by host recalls."""
        directory = Directory(skip_requester=skip_requester)
        pages = [page_number(0, 20, 0x700 + way) for way in range(8)]
        for page, hosts in zip(pages, host_lists):
            for sharer in hosts:
                self.tag += 1
                directory.request(request_word(page, sharer, ACQ_SHARED, self.tag))
        directory.write_register(1, SLICE_LFSR, lfsr)
        _, _, snoops = directory.request(request_word(page_number(0, 20, 0x7FF), host, ACQ_OWNED, 0xFFFF))
        recalled = {word >> 16 for word in snoops}
        self.assertEqual(len(recalled), 1)
        return pages.index(recalled.pop())

    def test_base_rule_ignores_requester(self):
        hosts = [[0, 1], [3], [4, 5], [6, 7], [8, 9], [10, 11], [12, 13], [14, 15]]
        self.assertEqual(self.victim(hosts, 3, 0, False), 1)

    def test_listed_way_passed_over(self):
        hosts = [[0, 1], [3], [4, 5, 6], [6, 7], [8, 9, 2], [10, 11, 1], [12, 13, 2], [14, 15, 0]]
        self.assertEqual(self.victim(hosts, 3, 0, True), 3)

    def test_ties_among_unlisted_ways(self):
        hosts = [[way] for way in range(8)]
        for start, host, victim in ((2, 2, 3), (7, 7, 0), (5, 0, 5), (0, 0, 1)):
            self.assertEqual(self.victim(hosts, host, start, True), victim, "start %d host %d" % (start, host))

    def test_more_sharers_taken_when_every_tie_lists_host(self):
        hosts = [[5], [5], [1, 2], [3, 4, 6], [7, 8, 9], [10, 11, 12], [13, 14, 15], [0, 3, 6]]
        self.assertEqual(self.victim(hosts, 5, 0, True), 2)

    def test_every_way_listed_keeps_base_choice(self):
        hosts = [[9, way] for way in range(8)]
        hosts[6] = [9]
        for start in range(8):
            self.assertEqual(self.victim(hosts, 9, start, True), self.victim(hosts, 9, start, False))
        self.assertEqual(self.victim(hosts, 9, 3, True), 6)

    def test_invalid_way_first(self):
        directory = Directory(skip_requester=True)
        for way in range(7):
            directory.request(request_word(page_number(0, 21, 0x800 + way), 4, ACQ_SHARED, way))
        _, _, snoops = directory.request(request_word(page_number(0, 21, 0x8FF), 4, ACQ_SHARED, 99))
        self.assertEqual(snoops, [])
        self.assertEqual(directory.slices[0].find(21, 0x8FF), 7)


class SliceTest(unittest.TestCase):

    def test_response_words(self):
        part = Slice(2)
        for way in range(8):
            part.respond(lookup_word(40, 0x10 + way, way, ACQ_SHARED, way))
        part.respond(lookup_word(40, 0x13, 9, ACQ_SHARED, 8))
        part.write_register(SLICE_LFSR, 3)
        word = part.respond(lookup_word(40, 0x20, 6, ACQ_OWNED, 17))
        fields = (word & 31, word >> 5 & 7, word >> 8 & 3, word >> 10 & 3, word >> 12 & 0xFFFF, word >> 28)
        self.assertEqual(fields, (17, GRANT_OWNED, 2, RSP_SNOOP_RECALL, 1 << 4, 0x14))

        # Downgrade the new owner
        word = part.respond(lookup_word(40, 0x20, 1, ACQ_SHARED, 30))
        fields = (word & 31, word >> 5 & 7, word >> 8 & 3, word >> 10 & 3, word >> 12 & 0xFFFF, word >> 28)
        self.assertEqual(fields, (30, GRANT_SHARED, SHARED, RSP_SNOOP_DOWNGRADE, 1 << 6, 0x20))


class CaseFilesTest(unittest.TestCase):

    def test_cases_match_generator(self):
        cases = {}
        for name in make_cases.build_cases():
            path = os.path.join(make_cases.CASES_DIRECTORY, name + ".mem")
            self.assertTrue(os.path.exists(path), "missing " + path)
            with open(path) as handle:
                cases[name] = handle.read()
        ways = int(re.search(r"for (\d+) ways per slice", next(iter(cases.values()))).group(1))
        self.assertEqual(make_cases.build_cases(ways), cases, "tests/cases is stale, run model/make_cases.py")
        report("%d case files match the generator at %d ways" % (len(cases), ways))


if __name__ == "__main__":
    unittest.main()
