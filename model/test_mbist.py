# Tests of the memory self-test model, run with python3 -m unittest model/test_mbist.py

import os
import random
import sys
import unittest
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mbist  # noqa: E402
import mbist_cases  # noqa: E402

TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "mbist_faults.txt")


def background_errors():
    """Words of the operation sequence that differ from the written-out backgrounds."""
    errors = []
    for operation in mbist.operations(0x01):
        for width in mbist.WIDTHS:
            ones = (1 << width) - 1
            if operation.background == 0:
                zero = 0
            elif operation.address % 2 == 0:
                zero = ones // 3  # 0x5555...
            else:
                zero = ones // 3 << 1  # 0xaaaa...
            if operation.words[width] != zero ^ (ones if operation.value else 0):
                errors.append((operation, width))
    return errors


def random_fault(kind, memory, width, rng):
    addr, addr2 = rng.sample(range(mbist.WORDS), 2)
    bit, bit2 = rng.sample(range(width), 2)
    if kind in ("cfu", "cfd") and rng.random() < 0.5:
        addr2 = addr
    return mbist.Fault(kind, memory, addr, bit, addr2, bit2)


class Sequence(unittest.TestCase):

    def test_counts(self):
        self.assertEqual(sum(1 for _ in mbist.operations(0x7F)), 10240)
        for select in (0x01, 0x1F, 0x20, 0x60, 0x10):
            self.assertEqual(sum(1 for _ in mbist.operations(select)), 5120)
        self.assertEqual(sum(1 for _ in mbist.operations(0)), 0)
        self.assertEqual(mbist.run(0x7F).operations, 10240)

    def test_group_order(self):
        groups = [operation.group for operation in mbist.operations(0x7F)]
        self.assertEqual(groups, [0] * 5120 + [1] * 5120)
        self.assertEqual(mbist.groups(0x21), [(0, (5,)), (1, (0,))])
        self.assertEqual(mbist.groups(0x1E), [(1, (1, 2, 3, 4))])

    def test_march_elements(self):
        sequence = list(mbist.operations(0x01))
        head = [(o.element, o.address, "w" if o.write else "r", o.value) for o in sequence[256:260]]
        self.assertEqual(head, [(1, 0, "r", 0), (1, 0, "w", 1), (1, 1, "r", 0), (1, 1, "w", 1)])
        element3 = [o for o in sequence if o.background == 0 and o.element == 3]
        self.assertEqual([o.address for o in element3[:4]], [255, 255, 254, 254])
        self.assertEqual(sequence[-1][1:6], (1, 5, 255, False, 0))
        per_element = [sum(1 for o in sequence if o.background == 1 and o.element == e) for e in range(6)]
        self.assertEqual(per_element, [256, 512, 512, 512, 512, 256])

    def test_backgrounds(self):
        self.assertEqual(mbist.word(1, 0, 0, 32), 0x55555555)
        self.assertEqual(mbist.word(1, 7, 0, 32), 0xAAAAAAAA)
        self.assertEqual(mbist.word(1, 7, 1, 32), 0x55555555)
        self.assertEqual(mbist.word(0, 3, 1, 256), (1 << 256) - 1)
        self.assertEqual(background_errors(), [])

    def test_inverted_checkerboard_is_seen(self):
        def inverted(bg, address, width):
            return sum(1 << i for i in range(width) if bg and i % 2 != address % 2)
        with mock.patch.object(mbist, "background", inverted):
            self.assertEqual(len(background_errors()), 2 * 2560)


class Faults(unittest.TestCase):

    def test_fault_free(self):
        for select in (0x7F, 0x01, 0x40, 0x1F):
            result = mbist.run(select)
            self.assertEqual((result.fail, result.record()), (0, (0, 0, 0, 0, 0)))

    def test_stuck_cell(self):
        memory = mbist.Memory(32, mbist.Fault("sa1", "u_bank0", addr=4, bit=3))
        self.assertEqual(memory.read(4), (8, 8))
        memory.write(4, 0)
        self.assertEqual(memory.read(4), (8, 0xFFFFFFFF))

    def test_transition_needs_known_value(self):
        memory = mbist.Memory(32, mbist.Fault("tfd", "u_bank0", addr=4, bit=3))
        memory.write(4, 8)
        self.assertEqual(memory.read(4)[0], 8)
        memory.write(4, 0)
        self.assertEqual(memory.read(4)[0], 8)
        memory = mbist.Memory(32, mbist.Fault("tfu", "u_bank0", addr=4, bit=3))
        memory.write(4, 8)
        self.assertEqual(memory.read(4)[0], 8)

    def test_coupling(self):
        memory = mbist.Memory(256, mbist.Fault("cfu", "u_hold0", addr=9, bit=200, addr2=2, bit2=7))
        memory.write(2, 0)
        memory.write(9, 1 << 200)
        self.assertEqual(memory.read(2)[0], 0)
        memory.write(9, 0)
        memory.write(9, 1 << 200)
        self.assertEqual(memory.read(2)[0], 1 << 7)
        memory.write(9, 0)
        self.assertEqual(memory.read(2)[0], 1 << 7)

        # inverted after the aggressor's word is stored
        memory = mbist.Memory(32, mbist.Fault("cfd", "u_ram", addr=5, bit=0, addr2=5, bit2=1))
        memory.write(5, 1)
        memory.write(5, 2)
        self.assertEqual(memory.read(5)[0], 0)

    def test_address_fault(self):
        memory = mbist.Memory(32, mbist.Fault("af", "u_bank1", addr=6, addr2=200))
        memory.write(6, 11)
        memory.write(200, 22)
        self.assertEqual(memory.read(6), (22, 0xFFFFFFFF))
        self.assertEqual(memory.known[200], 0)

    def test_fault_tokens(self):
        token = "kind=cfd,mem=u_hold1,addr=255,bit=200,addr2=12,bit2=9"
        fault = mbist.Fault.parse(token)
        self.assertEqual(fault.token(), token)
        self.assertEqual(fault.plusargs()[:2], ["+fault_kind=cfd", "+fault_mem=u_hold1"])
        for bad in ("kind=sa2,mem=u_ram,addr=1,bit=1", "kind=sa0,mem=u_ram,addr=1", "kind=af,mem=u_ram,addr=1,bit=1"):
            with self.assertRaises(ValueError):
                mbist.Fault.parse(bad)
        with self.assertRaises(ValueError):
            mbist.run(0x10, mbist.Fault("sa0", "u_ram", addr=1, bit=32))

    def test_every_kind_detected(self):
        rng = random.Random(7)
        for kind in mbist.KINDS:
            for index, (path, width) in enumerate(mbist.MEMORIES):
                memory = path.split(".")[1]
                for _ in range(3):
                    fault = random_fault(kind, memory, width, rng)
                    result = mbist.run(1 << index, fault)
                    self.assertEqual(result.fail, 1 << index, fault)
                    self.assertEqual(result.first[0], index)

    def test_unselected_memory_not_tested(self):
        fault = mbist.Fault("sa0", "u_hold1", addr=3, bit=3)
        self.assertEqual(mbist.run(0x3F, fault).fail, 0)
        self.assertEqual(mbist.run(0x7F, fault).fail, 0x40)

    def test_first_failure_order(self):
        # every bank takes the fault, and the lowest index wins the same operation
        result = mbist.run(0x0E, mbist.Fault("sa1", "u_bank", addr=8, bit=0))
        self.assertEqual(result.fail, 0x0E)
        self.assertEqual(result.first, (1, 8, 1, 0))

        # the hold RAMs run first, whatever their index
        result = mbist.run(0x7F, mbist.Fault("sa0", "u_mem", addr=0, bit=1))
        self.assertEqual(result.fail, 0x7F)
        self.assertEqual(result.first, (5, 0, 2, 0))


class TwoFaults(unittest.TestCase):

    def test_second_fault_plusargs(self):
        fault = mbist.Fault("tfd", "u_bank0", addr=200, bit=3)
        self.assertEqual(fault.plusargs("fault2"), ["+fault2_kind=tfd", "+fault2_mem=u_bank0", "+fault2_addr=200",
                                                    "+fault2_bit=3"])

    def test_descending_element_reaches_higher_fault_first(self):
        low, high = mbist.Fault("tfd", "u_bank0", addr=1, bit=12), mbist.Fault("tfd", "u_bank0", addr=200, bit=3)
        self.assertEqual(mbist.run(0x01, low).first, (0, 1, 3, 0))
        self.assertEqual(mbist.run(0x01, high).first, (0, 200, 3, 0))
        self.assertEqual(mbist.run(0x01, low, high).first, (0, 200, 3, 0))
        self.assertEqual(mbist.run(0x01, high, low).first, (0, 200, 3, 0))

    def test_coupling_undoes_held_transition(self):
        # the victim bit reads right until element 4, which runs down past the aggressor first
        held = mbist.Fault("tfd", "u_bank1", addr=9, bit=3)
        coupling = mbist.Fault("cfd", "u_bank1", addr=200, bit=4, addr2=9, bit2=3)
        self.assertEqual(mbist.run(0x02, held, coupling).first, (1, 9, 4, 0))
        self.assertEqual(mbist.run(0x02, coupling).first, (1, 9, 3, 0))
        self.assertEqual(mbist.run(0x02, held).first, (1, 9, 3, 0))

    def test_two_victim_flips_cancel(self):
        memory = mbist.Memory(32, mbist.Fault("cfd", "u_ram", addr=5, bit=0, addr2=9, bit2=2),
                              mbist.Fault("cfd", "u_ram", addr=5, bit=1, addr2=9, bit2=2))
        memory.write(9, 0)
        memory.write(5, 3)
        memory.write(5, 0)
        self.assertEqual(memory.read(9)[0], 0)
        memory.write(5, 3)
        memory.write(5, 2)
        self.assertEqual(memory.read(9)[0], 4)

    def test_transition_keeps_stuck_value(self):
        memory = mbist.Memory(32, mbist.Fault("sa0", "u_ram", addr=4, bit=3), mbist.Fault("tfu", "u_ram", addr=4, bit=3))
        memory.write(4, 0)
        memory.write(4, 8)
        self.assertEqual(memory.read(4), (0, 0xFFFFFFFF))
        self.assertEqual(memory.value[4], 0)

    def test_faults_act_in_order(self):
        memory = mbist.Memory(32, mbist.Fault("sa0", "u_ram", addr=4, bit=3), mbist.Fault("sa1", "u_ram", addr=4, bit=3))
        self.assertEqual(memory.read(4)[0], 8)
        memory = mbist.Memory(32, mbist.Fault("af", "u_ram", addr=7, addr2=6), mbist.Fault("af", "u_ram", addr=8, addr2=7))
        self.assertEqual([memory.place(address) for address in (6, 7, 8)], [8, 8, 8])
        memory = mbist.Memory(32, mbist.Fault("af", "u_ram", addr=8, addr2=7), mbist.Fault("af", "u_ram", addr=7, addr2=6))
        self.assertEqual([memory.place(address) for address in (6, 7, 8)], [7, 8, 8])

    def test_faults_in_two_memories(self):
        bank, hold = mbist.Fault("sa1", "u_ram", addr=3, bit=2), mbist.Fault("tfu", "u_hold0", addr=100, bit=9)
        result = mbist.run(0x7F, bank, hold)
        self.assertEqual((result.fail, result.first), (0x30, (5, 100, 2, 0)))
        self.assertEqual(mbist.run(0x1F, bank, hold).first, (4, 3, 1, 0))

    def test_one_fault_as_before(self):
        rng = random.Random(11)
        for kind in mbist.KINDS:
            fault = random_fault(kind, "u_bank2", 32, rng)
            self.assertEqual(mbist.run(0x04, fault), mbist.run(0x04, fault, None))
            self.assertEqual(mbist.run(0x04, fault), mbist.run(0x04, None, fault))


class CaseTable(unittest.TestCase):

    def read_table(self):
        with open(TABLE) as table:
            return table.read().splitlines()

    def test_table_is_generated(self):
        self.assertEqual(self.read_table(), mbist_cases.lines())

    def test_table_matches_model(self):
        rows = [line for line in self.read_table() if not line.startswith("#")]
        self.assertEqual(len(rows), len(mbist_cases.CASES))
        self.assertEqual(self.read_table()[1].split()[1:], list(mbist.COLUMNS))
        for line in rows:
            self.assertEqual(mbist.check_case(line), [], line)

    def test_table_coverage(self):
        rows = [line.split() for line in self.read_table() if not line.startswith("#")]
        faults = [mbist.Fault.parse(row[2]) for row in rows if row[2] != "none"]
        pairs = [row for row in rows if row[9] != "none"]
        self.assertTrue(any(row[7] == "3" for row in pairs) and any(row[7] == "4" for row in pairs))
        self.assertTrue(any(row[3:5] == ["00", "0"] for row in pairs))
        widths = {path.split(".")[1]: width for path, width in mbist.MEMORIES}
        for kind in mbist.KINDS:
            self.assertEqual({widths[f.memory] for f in faults if f.kind == kind}, {32, 256}, kind)
        self.assertEqual(set(widths), {f.memory for f in faults})
        self.assertGreaterEqual(sum(1 for row in rows if row[1] == "7f" and row[2] != "none"), 3)
        self.assertTrue(any(row[2] == "none" and row[3:5] == ["00", "0"] for row in rows))

    def test_wrong_record_is_seen(self):
        line = next(line for line in self.read_table() if line.startswith("cfd_bank3_all"))
        fields = line.split()
        for column, wrong in ((6, "131"), (7, "3"), (8, "1"), (5, "2"), (3, "48"), (4, "0")):
            spoiled = fields[:column] + [wrong] + fields[column + 1:]
            self.assertEqual(mbist.check_case(" ".join(spoiled)), [mbist.COLUMNS[column]])
        self.assertEqual(mbist.check_case(" ".join(fields[:9])), ["fields"])

        # a second fault that the record does not show
        line = next(line for line in self.read_table() if line.startswith("two_tfd_bank"))
        fields = line.split()
        self.assertEqual(mbist.check_case(" ".join(fields[:9] + ["none"])), ["address"])

    def test_single_fault_records_kept(self):
        # the records of the single-fault cases as they stood before the second fault
        kept = {
            "clean_all": "00 0 0 0 0 0", "sa0_bank0": "01 1 0 17 2 0", "sa0_hold0": "20 1 5 0 2 0",
            "sa1_ram": "10 1 4 255 1 0", "sa1_hold1_all": "40 1 6 200 1 0", "tfu_bank1": "02 1 1 64 2 0",
            "tfu_hold1": "40 1 6 131 2 0", "tfd_bank2": "04 1 2 1 3 0", "tfd_hold0": "20 1 5 3 3 0",
            "cfu_ram_word": "10 1 4 40 2 0", "cfu_hold1_255": "40 1 6 12 2 0", "cfd_bank3_all": "08 1 3 130 2 0",
            "cfd_hold0_word": "20 1 5 77 3 0", "af_bank3_below": "08 1 3 100 1 0", "af_hold1_255": "40 1 6 255 1 0",
            "sa1_hold0_unselected": "00 0 0 0 0 0",
        }
        rows = {row[0]: row for row in (line.split() for line in self.read_table() if not line.startswith("#"))}
        for name, record in kept.items():
            self.assertEqual(" ".join(rows[name][3:9]), record, name)
            self.assertEqual(rows[name][9], "none", name)


if __name__ == "__main__":
    unittest.main()
