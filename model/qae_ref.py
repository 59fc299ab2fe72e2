"""Reference model of the queue accelerator as seen at its ports and in coherent memory."""

import argparse
import collections
import pathlib

MASK64 = (1 << 64) - 1

OP_ENQ = 0
OP_DEQ_BLOCK = 1
OP_DEQ_POLL = 2
OP_RESERVED = 3

OK = 0
FULL = 1
EMPTY = 2
WAIT_FULL = 3
LINK_ERROR = 4
BAD_REQUEST = 5

QUEUES = 128
WAITER_ENTRIES = 256
SLOTS_PER_LINE = 4
LOG2N_MIN = 2
LOG2N_MAX = 14

Completion = collections.namedtuple("Completion", "queue op requester tag status payload")
Command = collections.namedtuple("Command", "queue op payload requester tag")


def diff16(seq, expected):
    """Signed 16-bit distance of a slot sequence from the value a ticket expects."""
    d = (seq - expected) & 0xFFFF
    return d - 0x10000 if d >= 0x8000 else d


def ring_size(log2n):
    return 1 << min(max(log2n, LOG2N_MIN), LOG2N_MAX)


class Memory:
    """Home memory of 64-byte lines, each a list of four [seq, payload] slots."""

    def __init__(self):
        self.lines = {}

    def read(self, line):
        return [list(slot) for slot in self.lines.get(line, [[0, 0]] * SLOTS_PER_LINE)]

    def write(self, line, slots):
        self.lines[line] = [list(slot) for slot in slots]


class Ring:
    """Geometry of one ring: base byte address (40 bits) inside the window, N slots."""

    def __init__(self, window, base, log2n):
        self.window = window
        self.base = base & ~0x3F
        self.size = ring_size(log2n)

    def line_of(self, ticket):
        index = ticket % self.size
        return (self.window << 34) | ((self.base >> 6) + (index >> 2))

    def position_of(self, ticket):
        return ticket % self.size % SLOTS_PER_LINE

    def lines(self):
        return [self.line_of(t) for t in range(0, self.size, SLOTS_PER_LINE)]

    def initialize(self, memory, first=0):
        """Software set-up: slot i holds seq first + i, as if `first` tickets had passed."""
        for t in range(first, first + self.size, SLOTS_PER_LINE):
            slots = [[0, 0] for _ in range(SLOTS_PER_LINE)]
            for p in range(SLOTS_PER_LINE):
                slots[(t + p) % self.size % SLOTS_PER_LINE] = [t + p, 0]
            memory.write(self.line_of(t), slots)

    def state(self, memory):
        """Head, tail and payloads (in ticket order) of a ring at rest in memory."""
        held = {}
        free = []
        for index in range(self.size):
            seq, payload = memory.read(self.line_of(index))[index % SLOTS_PER_LINE]
            if seq % self.size == index:
                free.append(seq)
            elif seq % self.size == (index + 1) % self.size:
                held[seq - 1] = payload
            else:
                raise ValueError(f"slot {index} holds sequence {seq}, foreign to its ring")
        if held:
            head = min(held)
            tail = max(held) + 1
        else:
            head = tail = min(free)
        if sorted(held) != list(range(head, tail)):
            raise ValueError("held slots are not one run of tickets")
        for seq in free:
            if not tail <= seq < head + self.size:
                raise ValueError(f"free slot for ticket {seq} outside [{tail}, {head + self.size})")
        return head, tail, [held[t] for t in range(head, tail)]


class Peer:
    """Another agent on the same ring (software or a second accelerator), own counters."""

    def __init__(self, ring, memory, take_line):
        self.ring = ring
        self.memory = memory
        self.take_line = take_line
        self.head = 0
        self.tail = 0

    def _slot(self, ticket):
        line = self.ring.line_of(ticket)
        self.take_line(line)
        return line, self.memory.read(line)

    def enqueue(self, payload):
        while True:
            line, slots = self._slot(self.tail)
            slot = slots[self.ring.position_of(self.tail)]
            if slot[0] == self.tail:
                slot[0] = self.tail + 1
                slot[1] = payload & MASK64
                self.memory.write(line, slots)
                self.tail += 1
                return OK
            if slot[0] < self.tail:
                return FULL
            self.tail += max(1, slot[0] - self.tail - self.ring.size + 1)

    def dequeue(self):
        while True:
            line, slots = self._slot(self.head)
            slot = slots[self.ring.position_of(self.head)]
            if slot[0] == self.head + 1:
                payload = slot[1]
                slot[0] = self.head + self.ring.size
                self.memory.write(line, slots)
                self.head += 1
                return OK, payload
            if slot[0] < self.head + 1:
                return EMPTY, 0
            self.head += max(1, slot[0] - self.head - self.ring.size)


class QueueBlock:
    """The accelerator at operation level: one operation at a time, in the order given.

    Lines are held in a cache of unique copies. A line leaves by a snoop, a flush or a
    link reset, and a fill corrects the counters of the queue whose ring holds it. A snoop
    that waits in a hold window keeps its line until it is answered or a link reset voids it.
    """

    def __init__(self, memory, window=0):
        self.memory = memory
        self.window = window
        self.table = [dict(base=0, log2n=0, enable=False) for _ in range(QUEUES)]
        self.head = [0] * QUEUES
        self.tail = [0] * QUEUES
        self.cache = {}
        self.held_snoops = set()
        self.waiters = [collections.deque() for _ in range(QUEUES)]
        self.completions = []

    # registers
    def write_qcfg(self, queue, base, log2n, enable=True):
        self.table[queue] = dict(base=base, log2n=log2n, enable=enable)
        self.head[queue] = 0
        self.tail[queue] = 0

    def ring(self, queue):
        entry = self.table[queue]
        return Ring(self.window, entry["base"], entry["log2n"])

    def parked(self):
        return sum(len(w) for w in self.waiters)

    # lines
    def _line(self, queue, ticket):
        ring = self.ring(queue)
        line = ring.line_of(ticket)
        if line not in self.cache:
            self.cache[line] = self.memory.read(line)
            self._correct(queue, ring, line)
        return self.cache[line]

    def _correct(self, queue, ring, line):
        """Counters advance past tickets the filled line proves used, never backwards."""
        first = ((line & ((1 << 34) - 1)) - (ring.base >> 6)) * SLOTS_PER_LINE
        n = ring.size
        for position, (seq, _) in enumerate(self.cache[line]):
            index = first + position
            if seq % n == index % n:
                self.tail[queue] = max(self.tail[queue], seq - n + 1)
                self.head[queue] = max(self.head[queue], seq - n + 1)
            elif seq % n == (index + 1) % n:
                self.tail[queue] = max(self.tail[queue], seq)
                self.head[queue] = max(self.head[queue], seq - n)

    def snoop(self, line):
        """A peer takes the line: dirty data goes home and the copy is dropped."""
        self.held_snoops.discard(line)
        if line in self.cache:
            self.memory.write(line, self.cache.pop(line))

    def hold_snoop(self, line):
        """A snoop to a line that is not held is answered at once."""
        if line in self.cache:
            self.held_snoops.add(line)
        else:
            self.snoop(line)

    def answer_snoops(self):
        for line in sorted(self.held_snoops):
            self.snoop(line)

    def flush(self):
        for line in list(self.cache):
            self.snoop(line)

    def link_reset(self, buffered=()):
        """Mesh reset alone: every held line is dropped without a writeback.

        `buffered` lists the command buffer oldest first, as (command, waits_for_fill)
        pairs. A command waits for a fill from its miss until it issues again, also after
        its fill has arrived, and completes with LINK_ERROR. The others run after the
        reset. Held snoops are void and never answered, and parked dequeuers stay parked.
        """
        self.cache.clear()
        self.held_snoops.clear()
        self.window = 0
        self.completions = []
        for command, waits_for_fill in buffered:
            if waits_for_fill:
                self._complete(command, LINK_ERROR)
        for command, waits_for_fill in buffered:
            if not waits_for_fill:
                self._run(command)
        return self.completions

    def core_reset(self):
        """Core reset alone: operation side cleared, then the automatic flush."""
        self.table = [dict(base=0, log2n=0, enable=False) for _ in range(QUEUES)]
        self.head = [0] * QUEUES
        self.tail = [0] * QUEUES
        self.waiters = [collections.deque() for _ in range(QUEUES)]
        self.flush()

    # operations
    def issue(self, command):
        """Run one command to its outcome and return the completions it causes."""
        self.completions = []
        self._run(command)
        return self.completions

    def _complete(self, command, status, payload=0):
        self.completions.append(Completion(command.queue, command.op, command.requester,
                                           command.tag, status, payload))

    def _run(self, command):
        queue = command.queue
        if command.op == OP_RESERVED or not self.table[queue]["enable"]:
            self._complete(command, BAD_REQUEST)
        elif command.op == OP_ENQ:
            self._enqueue(command)
        else:
            self._dequeue(command)

    def _enqueue(self, command):
        queue = command.queue
        ring = self.ring(queue)
        while True:
            ticket = self.tail[queue]
            slots = self._line(queue, ticket)
            if ticket != self.tail[queue]:
                continue
            slot = slots[ring.position_of(ticket)]
            d = diff16(slot[0], ticket)
            if d == 0:
                slot[0] = ticket + 1
                slot[1] = command.payload & MASK64
                self.tail[queue] = ticket + 1
                self._complete(command, OK)
                if self.waiters[queue]:
                    self._run(self.waiters[queue].popleft())
                return
            if d < 0:
                self._complete(command, FULL)
                return
            self.tail[queue] = ticket + 1

    def _dequeue(self, command):
        queue = command.queue
        ring = self.ring(queue)
        while True:
            ticket = self.head[queue]
            slots = self._line(queue, ticket)
            if ticket != self.head[queue]:
                continue
            slot = slots[ring.position_of(ticket)]
            d = diff16(slot[0], ticket + 1)
            if d == 0:
                payload = slot[1]
                slot[0] = ticket + ring.size
                self.head[queue] = ticket + 1
                self._complete(command, OK, payload)
                return
            if d < 0:
                if command.op == OP_DEQ_POLL:
                    self._complete(command, EMPTY)
                elif self.parked() >= WAITER_ENTRIES:
                    self._complete(command, WAIT_FULL)
                else:
                    self.waiters[queue].append(command)
                return
            self.head[queue] = ticket + 1

    def poll(self):
        """Poll interval elapsed: every list head is tried once more."""
        self.completions = []
        for queue in range(QUEUES):
            if self.waiters[queue]:
                self._run(self.waiters[queue].popleft())
        return self.completions


# Directed cases for the testbench. A row is 160 bits in hex:
#   [159:156] kind: 0 command, 1 wait until quiet, 2 queue set-up, 3 end
#   [155:154] opcode, [153:147] queue, [146:144] expected status, [143:140] log2n
#   [139] outcome checked: arrival order decides only on resident lines with no retry
#   pending, so warm-up rows leave their outcome to the bench's own ring model
#   [127:64] payload of the command, or ring base of a set-up row
#   [63:0] expected payload
KIND_COMMAND = 0
KIND_QUIET = 1
KIND_SETUP = 2
KIND_END = 3


class CaseWriter:
    def __init__(self, title):
        self.memory = Memory()
        self.block = QueueBlock(self.memory)
        self.rows = []
        self.title = title

    def setup(self, queue, base, log2n):
        self.block.write_qcfg(queue, base, log2n)
        self.block.ring(queue).initialize(self.memory)
        self.rows.append(dict(kind=KIND_SETUP, queue=queue, log2n=log2n, payload=base))

    def quiet(self):
        self.rows.append(dict(kind=KIND_QUIET))

    def command(self, queue, op, payload=0, checked=True):
        tag = len(self.rows)
        self.rows.append(dict(kind=KIND_COMMAND, op=op, queue=queue, payload=payload,
                              checked=checked))
        for completion in self.block.issue(Command(queue, op, payload, 0, tag)):
            row = self.rows[completion.tag]
            row["status"] = completion.status
            row["expected"] = completion.payload

    def text(self):
        lines = [f"// generated by model/qae_ref.py: {self.title}"]
        for row in self.rows + [dict(kind=KIND_END)]:
            if row["kind"] == KIND_COMMAND and "status" not in row:
                raise ValueError(f"command {self.rows.index(row)} never completes")
            word = (row["kind"] << 156) | (row.get("op", 0) << 154) | (row.get("queue", 0) << 147)
            word |= (row.get("status", 0) << 144) | (row.get("log2n", 0) << 140)
            word |= int(row.get("checked", False)) << 139
            word |= ((row.get("payload", 0) & MASK64) << 64) | (row.get("expected", 0) & MASK64)
            lines.append(f"{word:040x}")
        return "\n".join(lines) + "\n"


def payload_of(queue, serial):
    return (0xA5 << 56) | (queue << 40) | serial


def warm(case, queue, serial):
    """Touch every line of a ring and leave it empty, so that later rows meet resident lines."""
    for _ in range(case.block.ring(queue).size):
        case.command(queue, OP_ENQ, payload_of(queue, serial), checked=False)
        serial += 1
    case.quiet()
    for _ in range(case.block.ring(queue).size):
        case.command(queue, OP_DEQ_POLL, checked=False)
    case.quiet()
    return serial


def forwarding_case():
    """Same queue at issue distances 1, 2 and 3, both directions, after a warm-up."""
    case = CaseWriter("forwarding at issue distances 1, 2, 3")
    case.setup(1, 0x10000, 3)
    case.setup(2, 0x20000, 4)
    serial = 0
    for queue in (1, 2):
        serial = warm(case, queue, serial)
    case.quiet()
    for distance in (1, 2, 3, 1, 2, 3):
        for _ in range(4):
            # E(t), X.., D(t) on an empty ring: the dequeue must see the enqueue
            case.command(1, OP_ENQ, payload_of(1, serial))
            serial += 1
            for _ in range(distance - 1):
                case.command(2, OP_DEQ_POLL)
            case.command(1, OP_DEQ_POLL)
    for _ in range(8):
        case.command(1, OP_ENQ, payload_of(1, serial))
        serial += 1
    for distance in (1, 2, 3):
        for _ in range(4):
            # D(t), X.., E(t+N) on a full ring: the enqueue must see the freed slot
            case.command(1, OP_DEQ_POLL)
            for _ in range(distance - 1):
                case.command(2, OP_ENQ, payload_of(2, serial))
                serial += 1
            case.command(1, OP_ENQ, payload_of(1, serial))
            serial += 1
    for _ in range(3):
        # consecutive tickets on one counter; mixing the counters would allow second passes
        for op in (OP_ENQ,) * 4 + (OP_DEQ_POLL,) * 3 + (OP_DEQ_BLOCK,):
            case.command(1, op, payload_of(1, serial) if op == OP_ENQ else 0)
            serial += 1
    case.quiet()
    return case


def full_empty_case():
    """Full and empty rings, parked dequeuers woken in order, reserved opcode, disabled queue."""
    case = CaseWriter("full and empty rings, parked dequeuers")
    case.setup(3, 0x30000, 2)
    case.setup(4, 0x40000, 3)
    serial = 0
    for queue in (3, 4):
        serial = warm(case, queue, serial)
    case.quiet()
    for _ in range(6):
        case.command(3, OP_ENQ, payload_of(3, serial))
        serial += 1
    for _ in range(6):
        case.command(3, OP_DEQ_POLL)
    case.command(3, OP_RESERVED, payload_of(3, serial))
    case.command(5, OP_ENQ, payload_of(5, serial))
    case.command(5, OP_DEQ_POLL)
    case.quiet()
    for _ in range(3):
        case.command(4, OP_DEQ_BLOCK)
        case.quiet()
    for _ in range(3):
        case.command(4, OP_ENQ, payload_of(4, serial))
        serial += 1
        case.quiet()
    for _ in range(12):
        case.command(4, OP_ENQ, payload_of(4, serial))
        serial += 1
    for _ in range(8):
        case.command(4, OP_DEQ_BLOCK)
    for _ in range(2):
        case.command(4, OP_DEQ_POLL)
    case.quiet()
    return case


CASES = {"forwarding.hex": forwarding_case, "full_empty.hex": full_empty_case}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="where the case files go")
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    for name, build in CASES.items():
        (args.folder / name).write_text(build().text())


if __name__ == "__main__":
    main()
