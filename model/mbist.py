"""Reference model of the memory self-test (March C-) and of the SRAM models' faults."""

import functools
from dataclasses import dataclass
from typing import NamedTuple, Optional, Tuple

WORDS = 256

# Memories by index: macro instance path and word width
MEMORIES = (
    ("u_tpose.u_bank0.g_macro.u_mem", 32),
    ("u_tpose.u_bank1.g_macro.u_mem", 32),
    ("u_tpose.u_bank2.g_macro.u_mem", 32),
    ("u_tpose.u_bank3.g_macro.u_mem", 32),
    ("u_pdp.u_ram.g_macro.u_mem", 32),
    ("u_interp.u_hold0.g_macro.u_mem", 256),
    ("u_interp.u_hold1.g_macro.u_mem", 256),
)
WIDTHS = (32, 256)

# The hold RAMs run first, then the transpose banks and the PDP RAM
GROUPS = ((5, 6), (0, 1, 2, 3, 4))

# March C-: address order and the accesses at each address
ELEMENTS = (
    ("up", (("w", 0),)),
    ("up", (("r", 0), ("w", 1))),
    ("up", (("r", 1), ("w", 0))),
    ("down", (("r", 0), ("w", 1))),
    ("down", (("r", 1), ("w", 0))),
    ("up", (("r", 0),)),
)

KINDS = ("sa0", "sa1", "tfu", "tfd", "cfu", "cfd", "af")

# Fields of a fault token by kind
FIELDS = {
    "sa0": ("addr", "bit"), "sa1": ("addr", "bit"),
    "tfu": ("addr", "bit"), "tfd": ("addr", "bit"),
    "cfu": ("addr", "bit", "addr2", "bit2"), "cfd": ("addr", "bit", "addr2", "bit2"),
    "af": ("addr", "addr2"),
}


# Data words

@functools.lru_cache(maxsize=None)
def background(bg, address, width):
    """Word of value 0: bit i is set when bg is 1 and i has the parity of the address."""
    return sum(1 << i for i in range(width) if bg and i % 2 == address % 2)


def word(bg, address, value, width):
    base = background(bg, address, width)
    return base ^ ((1 << width) - 1) if value else base


# Operation sequence

class Operation(NamedTuple):
    group: int
    background: int
    element: int
    address: int
    write: bool
    value: int
    words: dict  # width: data written or word expected


def groups(select):
    """Selected memories of each group that runs, in the order they run."""
    chosen = [tuple(m for m in members if select >> m & 1) for members in GROUPS]
    return [(group, members) for group, members in enumerate(chosen) if members]


def operations(select):
    for group, _ in groups(select):
        for bg in (0, 1):
            for element, (order, accesses) in enumerate(ELEMENTS):
                addresses = range(WORDS) if order == "up" else range(WORDS - 1, -1, -1)
                for address in addresses:
                    for access, value in accesses:
                        words = {width: word(bg, address, value, width) for width in WIDTHS}
                        yield Operation(group, bg, element, address, access == "w", value, words)


# Faults

@dataclass(frozen=True)
class Fault:
    kind: str
    memory: str  # part of the macro's instance path, as +fault_mem
    addr: int = 0
    bit: int = 0
    addr2: int = 0
    bit2: int = 0

    @classmethod
    def parse(cls, token):
        """Fault from a token such as kind=sa1,mem=u_bank2,addr=17,bit=5."""
        fields = dict(item.split("=", 1) for item in token.split(","))
        kind, memory = fields.pop("kind"), fields.pop("mem")
        if kind not in KINDS or set(fields) != set(FIELDS[kind]):
            raise ValueError(f"bad fault token {token}")
        return cls(kind, memory, **{name: int(text) for name, text in fields.items()})

    def token(self):
        values = [f"kind={self.kind}", f"mem={self.memory}"]
        return ",".join(values + [f"{name}={getattr(self, name)}" for name in FIELDS[self.kind]])

    def plusargs(self, prefix="fault"):
        return [f"+{prefix}_" + item for item in self.token().split(",")]

    def check(self, width):
        bits = [self.bit] if self.kind == "af" else [self.bit, self.bit2]
        if not all(0 <= a < WORDS for a in (self.addr, self.addr2)) or not all(0 <= b < width for b in bits):
            raise ValueError(f"fault outside a {width}-bit memory: {self}")
        if self.kind == "af" and self.addr == self.addr2:
            raise ValueError(f"address fault on one address: {self}")
        if self.kind in ("cfu", "cfd") and (self.addr, self.bit) == (self.addr2, self.bit2):
            raise ValueError(f"coupling of a cell to itself: {self}")


class Memory:
    """One macro's 256 words, unknown until written, with up to two faults.

    The faults act in their given order: an address fault moves the address
    that the one before it left, and of two stuck cells on one bit the second
    wins. The SRAM models keep exactly this order.
    """

    def __init__(self, width, *faults):
        self.faults = tuple(fault for fault in faults if fault)
        for fault in self.faults:
            fault.check(width)
        self.width = width
        self.full = (1 << width) - 1
        self.value = [0] * WORDS
        self.known = [0] * WORDS  # bits that hold a known value

    def place(self, address):
        for fault in self.faults:
            if fault.kind == "af" and address == fault.addr2:
                address = fault.addr
        return address

    def stuck(self, place, value, known):
        for fault in self.faults:
            if fault.kind in ("sa0", "sa1") and place == fault.addr:
                mask = 1 << fault.bit
                value = value | mask if fault.kind == "sa1" else value & ~mask
                known |= mask
        return value, known

    def read(self, address):
        """(value, known bits) of a word."""
        place = self.place(address)
        return self.stuck(place, self.value[place], self.known[place])

    def write(self, address, data):
        place = self.place(address)
        before = self.value[place]
        stored, known = self.stuck(place, data, self.full)

        # Transitions come from the old word and the data, never from what
        # another fault stores. A cell of unknown value makes no transition.
        victims = []
        for fault in self.faults:
            if fault.kind == "af" or place != fault.addr or not self.known[place] >> fault.bit & 1:
                continue
            mask = 1 << fault.bit
            transition = {(0, 1): "u", (1, 0): "d"}.get((before >> fault.bit & 1, data >> fault.bit & 1))
            if transition and fault.kind == "tf" + transition:
                stored = stored & ~mask | before & mask
            if transition and fault.kind == "cf" + transition:
                victims.append((fault.addr2, 1 << fault.bit2))
        self.value[place], self.known[place] = stored, known

        # The victim inverts after the aggressor's word is stored
        for victim, mask in victims:
            self.value[victim] ^= mask


# Test result

class Result(NamedTuple):
    fail: int
    first: Optional[Tuple[int, int, int, int]]  # memory, address, element, background
    operations: int

    def record(self):
        """FAILED flag and first failure fields, all 0 with no failure."""
        return (1,) + self.first if self.first else (0, 0, 0, 0, 0)


def memories(*faults):
    """A model of each memory, each fault planted in every one whose path contains its memory."""
    return [Memory(width, *(fault for fault in faults if fault and fault.memory in path)) for path, width in MEMORIES]


def run(select, fault=None, fault2=None):
    models = memories(fault, fault2)
    fail, first, count = 0, None, 0
    for operation in operations(select):
        count += 1
        for index in GROUPS[operation.group]:
            if not select >> index & 1:
                continue
            memory = models[index]
            data = operation.words[memory.width]
            if operation.write:
                memory.write(operation.address, data)
                continue
            value, known = memory.read(operation.address)
            if value != data or known != memory.full:
                fail |= 1 << index
                if first is None:
                    first = (index, operation.address, operation.element, operation.background)
    return Result(fail, first, count)


# Case table lines

# The second fault's column comes last, so that the columns before it keep their places
COLUMNS = ("name", "select", "fault", "fail", "failed", "memory", "address", "element", "background", "fault2")


def token(fault):
    return fault.token() if fault else "none"


def parse(text):
    return None if text == "none" else Fault.parse(text)


def case_fields(name, select, fault=None, fault2=None):
    result = run(select, fault, fault2)
    return [name, f"{select:02x}", token(fault), f"{result.fail:02x}"] + \
        [str(field) for field in result.record()] + [token(fault2)]


def check_case(line):
    """Names of the columns in which a case line differs from the model."""
    fields = line.split()
    if len(fields) != len(COLUMNS):
        return ["fields"]
    want = case_fields(fields[0], int(fields[1], 16), parse(fields[2]), parse(fields[9]))
    return [column for column, got, expected in zip(COLUMNS, fields, want) if got != expected]
