# ============================================================================
# sge_model.py : cycle-accurate port model of Gilleleje-SGE
# ============================================================================
from collections import deque, namedtuple

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
STREAMS        = 16
OUTPUTS        = 4
RESPONSE_PORTS = 2
TAGS           = 128
WAITERS        = 256
RECYCLE_DEPTH  = 32
WALK_DEPTH     = 4
FIFO_DEPTH     = 2

WALK_SLOT   = 0
APPEND_SLOT = 1

QUIET_NAN    = 0x7FC00000
INFINITY     = 0x7F800000
NEXT_LSB     = 40
VALUE_LSB    = 24
RESPONSE_LAG = 24

Beat      = namedtuple("Beat", "last column row value")
Response  = namedtuple("Response", "tag value")
Product   = namedtuple("Product", "row value")
Request   = namedtuple("Request", "tag column")
WalkEntry = namedtuple("WalkEntry", "tag vector head tail")
Read      = namedtuple("Read", "kind index tail vector")
PortState = namedtuple("PortState", "stream_ready response_ready request products")


# ----------------------------------------------------------------------------
# BF16 product in FP32
# ----------------------------------------------------------------------------
def bf16_multiply(left, right):
    sign = ((left ^ right) >> 15) & 1
    signed_zero = sign << 31
    signed_infinity = signed_zero | INFINITY

    left_exponent = (left >> 7) & 0xFF
    right_exponent = (right >> 7) & 0xFF
    left_fraction = left & 0x7F
    right_fraction = right & 0x7F

    left_nan = left_exponent == 0xFF and left_fraction != 0
    right_nan = right_exponent == 0xFF and right_fraction != 0
    left_infinite = left_exponent == 0xFF and left_fraction == 0
    right_infinite = right_exponent == 0xFF and right_fraction == 0
    left_zero = left_exponent == 0
    right_zero = right_exponent == 0

    if left_nan or right_nan:
        return QUIET_NAN
    if (left_infinite and right_zero) or (right_infinite and left_zero):
        return QUIET_NAN
    if left_infinite or right_infinite:
        return signed_infinity
    if left_exponent == 0 or right_exponent == 0:
        return signed_zero

    # Exact 16-bit significand product
    significand = (0x80 | left_fraction) * (0x80 | right_fraction)
    exponent = left_exponent + right_exponent - 127
    if significand >= 1 << 15:
        exponent += 1
        fraction = (significand - (1 << 15)) << 8
    else:
        fraction = (significand - (1 << 14)) << 9

    if exponent >= 0xFF:
        return signed_infinity
    if exponent <= 0:
        return signed_zero
    return signed_zero | exponent << 23 | fraction


def vector_element(column):
    sign = (column >> 8) & 1
    exponent = 124 + (column & 3)
    fraction = (column >> 9) & 0x7F
    return sign << 15 | exponent << 7 | fraction


# ----------------------------------------------------------------------------
# Two-entry FIFO
# ----------------------------------------------------------------------------
class Fifo:
    def __init__(self, depth=FIFO_DEPTH):
        self.depth = depth
        self.entries = deque()
        self.popping = False
        self.pushing = None

    def head(self):
        return self.entries[0] if self.entries else None

    def count(self):
        return len(self.entries)

    def commit(self):
        if self.popping:
            assert self.entries, "pop of an empty FIFO"
            self.entries.popleft()
        if self.pushing is not None:
            self.entries.append(self.pushing)
            assert len(self.entries) <= self.depth, "FIFO overflow"
        self.popping = False
        self.pushing = None


# ----------------------------------------------------------------------------
# Stream port
# ----------------------------------------------------------------------------
class StreamPort:
    def __init__(self):
        self.fifo = Fifo()
        self.ready = True
        self.markers = 0
        self.open = False
        self.accepted = None

    def decide(self, beat):
        self.accepted = beat if beat is not None and self.ready else None
        self.fifo.pushing = self.accepted

    def commit(self):
        self.fifo.commit()
        if self.accepted is None:
            return
        if self.accepted.last:
            self.markers += 1
            self.open = False
        else:
            self.open = True


# ----------------------------------------------------------------------------
# Merge node
# ----------------------------------------------------------------------------
class MergeNode:
    def __init__(self, left, right):
        self.left = left
        self.right = right
        self.fifo = Fifo()

    def decide(self):
        if self.fifo.count() >= FIFO_DEPTH:
            return
        left = self.left.head()
        right = self.right.head()
        if left is None or right is None:
            return

        if left.last and right.last:
            self.left.popping = True
            self.right.popping = True
            self.fifo.pushing = left
        elif (left.last, left.column) <= (right.last, right.column):
            self.left.popping = True
            self.fifo.pushing = left
        else:
            self.right.popping = True
            self.fifo.pushing = right


# ----------------------------------------------------------------------------
# Tag pool
# ----------------------------------------------------------------------------
class TagPool:
    def __init__(self):
        self.free = [True] * TAGS
        self.pending = [False] * TAGS
        self.mask = [0] * TAGS

        # Tag 0 is loaded at the first edge out of reset
        self.free[0] = False
        self.next_tag = 0

    def in_use(self):
        return TAGS - sum(self.free) - (self.next_tag is not None)

    def commit(self, taken, closed, sent, cleared, walk_done):
        if taken is not None:
            assert taken == self.next_tag

        # Next tag from the free bits at the start of the cycle
        if self.next_tag is None or taken is not None:
            self.next_tag = None
            for tag in range(TAGS):
                if self.free[tag]:
                    self.free[tag] = False
                    self.next_tag = tag
                    break

        # Walk ends
        for slice_number, tag in walk_done:
            bit = 1 << slice_number
            assert self.mask[tag] & bit, "walk end for a slice outside the mask"
            assert not self.free[tag]
            self.mask[tag] &= ~bit
            if self.mask[tag] == 0:
                self.free[tag] = True

        # Close, request transfer and response entry
        if closed is not None:
            tag, mask = closed
            assert not self.free[tag] and not self.pending[tag] and self.mask[tag] == 0
            self.mask[tag] = mask
        if sent is not None:
            assert not self.pending[sent] and self.mask[sent] != 0
            self.pending[sent] = True
        for tag in cleared:
            if tag != sent:
                self.pending[tag] = False


# ----------------------------------------------------------------------------
# Coalescer
# ----------------------------------------------------------------------------
class Coalescer:
    def __init__(self, slice_count):
        self.slice_count = slice_count
        self.open = False
        self.tag = 0
        self.column = 0
        self.mask = 0
        self.heads = [0] * slice_count
        self.tails = [0] * slice_count
        self.deal_slice = 0

        self.nonzeros = 0
        self.markers = 0

    def clock(self, head, next_tag, slices, request_count):
        self.pop = False
        self.deal = None
        self.taken = None
        self.closed = None
        if head is None:
            return

        room = request_count < FIFO_DEPTH
        due = slices[self.deal_slice]
        due_ready = due.accept() and not due.free_low()

        # Marker
        if head.last:
            if not self.open:
                self.pop = True
            elif room:
                self.close()
                self.pop = True
            if self.pop:
                self.markers += 1
            return

        # Same column
        if self.open and head.column == self.column:
            if due.free_low():
                if room:
                    self.close()
            elif due.accept():
                self.append(head, due)
            return

        # New column
        if self.open:
            if not room:
                return
            self.close()
        if next_tag is not None and due_ready:
            self.open = True
            self.tag = next_tag
            self.column = head.column
            self.mask = 0
            self.taken = next_tag
            self.append(head, due)

    def append(self, head, due):
        bit = 1 << due.number
        if not self.mask & bit:
            self.heads[due.number] = due.prealloc
        self.tails[due.number] = due.prealloc
        self.mask |= bit

        self.deal = (due.number, head.row, head.value)
        self.deal_slice = (self.deal_slice + 1) % self.slice_count
        self.pop = True
        self.nonzeros += 1

    def close(self):
        word = 0
        for number in range(self.slice_count):
            if self.mask >> number & 1:
                word |= (self.heads[number] | self.tails[number] << 8) << (16 * number)
        self.closed = (self.tag, self.column, self.mask, word)
        self.open = False


# ----------------------------------------------------------------------------
# Response unit
# ----------------------------------------------------------------------------
class ResponseUnit:
    def __init__(self, slice_count):
        self.slice_count = slice_count
        self.ports = [Fifo() for _ in range(RESPONSE_PORTS)]
        self.ready = [True] * RESPONSE_PORTS
        self.pointer = 0
        self.credits = [WALK_DEPTH] * slice_count
        self.table = [None] * TAGS
        self.lookup = None

        self.drop_count = 0

    def decide(self, responses, pool):
        # Port FIFOs; each entry is a list [beat, stale, checked]
        for port, fifo in enumerate(self.ports):
            beat = responses[port]
            fifo.pushing = [beat, False, False] if beat is not None and self.ready[port] else None

        # Pending test and clear in each response's first cycle in its port
        self.cleared = []
        for fifo in self.ports:
            for entry in fifo.entries:
                if not entry[2]:
                    tag = entry[0].tag
                    entry[1] = not pool.pending[tag] or tag in self.cleared
                    entry[2] = True
                    if not entry[1]:
                        self.cleared.append(tag)

        # Table word to walk entries
        self.dispatch = []
        if self.lookup is not None:
            tag, vector, mask = self.lookup
            word = self.table[tag]
            assert word is not None, "tag table read before its write"
            for number in range(self.slice_count):
                if mask >> number & 1:
                    field = word >> (16 * number)
                    entry = WalkEntry(tag, vector, field & 0xFF, field >> 8 & 0xFF)
                    self.dispatch.append((number, entry))

        # Arbitration
        self.issue = None
        heads = [fifo.head() for fifo in self.ports]
        if heads[0] is not None and heads[1] is not None:
            chosen = self.pointer
        elif heads[0] is not None:
            chosen = 0
        elif heads[1] is not None:
            chosen = 1
        else:
            return

        response, stale, checked = heads[chosen]
        mask = pool.mask[response.tag]
        if stale:
            self.drop_count += 1
        elif all(self.credits[number] > 0 for number in range(self.slice_count) if mask >> number & 1):
            self.issue = (response.tag, response.value, mask)
        else:
            return
        self.ports[chosen].popping = True
        self.pointer = 1 - chosen

    def commit(self, slices, returned):
        for number, entry in self.dispatch:
            slices[number].walk_queue.append(entry)
            assert len(slices[number].walk_queue) <= WALK_DEPTH

        if self.issue is not None:
            mask = self.issue[2]
            for number in range(self.slice_count):
                if mask >> number & 1:
                    self.credits[number] -= 1
        for number in returned:
            self.credits[number] += 1
            assert self.credits[number] <= WALK_DEPTH
        self.lookup = self.issue

        for port, fifo in enumerate(self.ports):
            fifo.commit()
            self.ready[port] = fifo.count() <= 1


# ----------------------------------------------------------------------------
# Chain and suffix of free entries
# ----------------------------------------------------------------------------
class Chain:
    def __init__(self):
        self.head = 0
        self.tail = 0
        self.length = 0
        self.successor = 0
        self.successor_valid = False
        self.members = deque()


class Suffix:
    def __init__(self, index):
        self.first = index
        self.last = index
        self.members = [index]


# ----------------------------------------------------------------------------
# Waiter slice
# ----------------------------------------------------------------------------
class Slice:
    def __init__(self, number):
        self.number = number
        self.store = [None] * WAITERS
        self.written = [False] * WAITERS
        self.place = ["unfilled"] * WAITERS

        # Free pool
        self.prealloc = 0
        self.fill = 1
        self.recycle = deque()
        self.chain = Chain()
        self.suffix = None
        self.join_pending = False
        self.place[0] = "prealloc"

        # Appender and walker
        self.append_queue = deque()
        self.walk_queue = deque()
        self.walk_started = False
        self.next_link = 0
        self.in_flight = None
        self.waiter = None
        self.product = None

        self.statistics = dict.fromkeys(
            ("waiters", "reads", "suffixes", "joins_empty", "joins_popped", "joins_written",
             "chain_reads", "chain_allocations", "chain_last", "recycle_peak", "fill_peak"), 0)

    # Registered outputs
    def can_allocate(self):
        if self.recycle or self.fill < WAITERS:
            return True
        return self.chain.length == 1 or (self.chain.length >= 2 and self.chain.successor_valid)

    def accept(self):
        return len(self.append_queue) <= 1 and self.can_allocate()

    def free_low(self):
        return not self.recycle and self.fill == WAITERS and self.chain.length == 0

    def move(self, index, source, target):
        assert self.place[index] == source, \
            f"slice {self.number} index {index} is {self.place[index]}, expected {source}"
        self.place[index] = target

    def clock(self, phase, dealt, granted):
        walk_done = None
        credit = False

        # Start of cycle
        returned = self.in_flight
        self.in_flight = None
        recycle_count = len(self.recycle)
        chain_length = self.chain.length
        successor_known = self.chain.successor_valid
        suffix_open = self.suffix is not None
        join_pending = self.join_pending
        held = (self.waiter is not None) + (self.product is not None)
        queued = len(self.append_queue)
        data = self.store[returned.index] if returned is not None else None

        # Allocation
        allocated = None
        from_chain = False
        if dealt is not None:
            assert self.accept() and not self.free_low()
            if self.recycle:
                allocated = self.recycle.popleft()
                self.move(allocated, "recycle", "prealloc")
            elif self.fill < WAITERS:
                allocated = self.fill
                self.fill += 1
                self.move(allocated, "unfilled", "prealloc")
            else:
                allocated = self.chain.head
                from_chain = True
                assert self.chain.members.popleft() == allocated
                self.move(allocated, "chain", "prealloc")
                if self.chain.length == 1:
                    self.chain.length = 0
                    self.statistics["chain_last"] += 1
                else:
                    assert self.chain.successor_valid
                    self.chain.head = self.chain.successor
                    self.chain.successor_valid = False
                    self.chain.length -= 1
                self.statistics["chain_allocations"] += 1

        # Join
        join_write = False
        if join_pending:
            assert returned is None or returned.kind != "walk"
            if chain_length == 0 or (chain_length == 1 and from_chain):
                self.adopt_suffix()
                self.statistics["joins_empty" if chain_length == 0 else "joins_popped"] += 1
            elif phase == APPEND_SLOT:
                join_write = True

        # Store access
        chain_read = (chain_length >= 2 and not successor_known
                      and not (returned is not None and returned.kind == "chain"))
        walk_read = (phase == WALK_SLOT and self.walk_queue and not join_pending and held <= 1)
        if phase == APPEND_SLOT and queued:
            self.write_waiter()
        elif phase == APPEND_SLOT and join_write:
            self.write_join()
        elif walk_read:
            walk_done, credit = self.read_waiter()
        elif chain_read:
            self.in_flight = Read("chain", self.chain.head, False, 0)
            self.statistics["chain_reads"] += 1

        # Read data return
        loaded = None
        if returned is not None and returned.kind == "chain":
            assert returned.index == self.chain.head
            assert len(self.chain.members) >= 2
            successor = data >> NEXT_LSB & 0xFF
            assert successor == self.chain.members[1], "chain link mismatch"
            self.chain.successor = successor
            self.chain.successor_valid = True
        if returned is not None and returned.kind == "walk":
            row = data & 0xFFFFFF
            value = data >> VALUE_LSB & 0xFFFF
            self.next_link = data >> NEXT_LSB & 0xFF
            loaded = (row, value, returned.vector)
            self.free(returned, recycle_count, suffix_open)

        # Waiter and product registers
        if granted:
            assert self.product is not None
        if self.waiter is not None and (self.product is None or granted):
            row, value, vector = self.waiter
            self.product = Product(row, bf16_multiply(value, vector))
            self.waiter = None
        elif granted:
            self.product = None
        if loaded is not None:
            assert self.waiter is None, "waiter register overrun"
            self.waiter = loaded

        # Append queue
        if dealt is not None:
            row, value = dealt[1], dealt[2]
            self.append_queue.append((self.prealloc, allocated, row, value))
            assert len(self.append_queue) <= FIFO_DEPTH
            self.move(self.prealloc, "prealloc", "queued")
            self.prealloc = allocated
            self.statistics["waiters"] += 1

        self.statistics["recycle_peak"] = max(self.statistics["recycle_peak"], len(self.recycle))
        self.statistics["fill_peak"] = max(self.statistics["fill_peak"], self.fill)
        return walk_done, credit

    def write_waiter(self):
        index, successor, row, value = self.append_queue.popleft()
        self.store[index] = successor << NEXT_LSB | value << VALUE_LSB | row
        self.written[index] = True
        self.move(index, "queued", "list")

    def write_join(self):
        self.store[self.chain.tail] = self.suffix.first << NEXT_LSB
        self.chain.tail = self.suffix.last
        self.chain.length += len(self.suffix.members)
        for index in self.suffix.members:
            self.move(index, "suffix", "chain")
        self.chain.members.extend(self.suffix.members)
        self.suffix = None
        self.join_pending = False
        self.statistics["joins_written"] += 1

    def adopt_suffix(self):
        assert self.chain.length == 0
        self.chain.head = self.suffix.first
        self.chain.tail = self.suffix.last
        self.chain.length = len(self.suffix.members)
        self.chain.successor_valid = False
        for index in self.suffix.members:
            self.move(index, "suffix", "chain")
        self.chain.members = deque(self.suffix.members)
        self.suffix = None
        self.join_pending = False

    def read_waiter(self):
        entry = self.walk_queue[0]
        index = self.next_link if self.walk_started else entry.head
        assert self.place[index] == "list" and self.written[index], \
            f"slice {self.number} reads index {index} before it is written"
        tail = index == entry.tail
        self.in_flight = Read("walk", index, tail, entry.vector)
        self.statistics["reads"] += 1
        if not tail:
            self.walk_started = True
            return None, False
        self.walk_queue.popleft()
        self.walk_started = False
        return entry.tag, True

    def free(self, returned, recycle_count, suffix_open):
        index = returned.index
        self.written[index] = False
        if recycle_count < RECYCLE_DEPTH and not suffix_open:
            self.move(index, "list", "recycle")
            self.recycle.append(index)
        elif self.suffix is None:
            self.move(index, "list", "suffix")
            self.suffix = Suffix(index)
            self.statistics["suffixes"] += 1
        else:
            self.move(index, "list", "suffix")
            self.suffix.last = index
            self.suffix.members.append(index)
        if returned.tail and self.suffix is not None:
            self.join_pending = True

    def check_pool(self):
        expected = {}
        for index in self.recycle:
            expected[index] = "recycle"
        for index in range(self.fill, WAITERS):
            expected[index] = "unfilled"
        for index in self.chain.members:
            expected[index] = "chain"
        if self.suffix is not None:
            for index in self.suffix.members:
                expected[index] = "suffix"
        for entry in self.append_queue:
            expected[entry[0]] = "queued"
        expected[self.prealloc] = "prealloc"
        for index, place in enumerate(self.place):
            if place == "list":
                expected.setdefault(index, "list")
            assert expected.get(index) == place, \
                f"slice {self.number} index {index} is {place}, expected {expected.get(index)}"
        listed = self.place.count("list")
        suffix_length = len(self.suffix.members) if self.suffix is not None else 0
        total = (len(self.recycle) + WAITERS - self.fill + len(self.chain.members) + suffix_length
                 + len(self.append_queue) + 1 + listed)
        assert total == WAITERS, f"slice {self.number} holds {total} indices"
        assert len(self.chain.members) == self.chain.length
        assert len(self.recycle) <= RECYCLE_DEPTH
        assert len(expected) == WAITERS
        if self.chain.length:
            assert self.chain.members[0] == self.chain.head
            assert self.chain.members[-1] == self.chain.tail

    def idle(self):
        return (not self.append_queue and not self.walk_queue and self.in_flight is None
                and self.waiter is None and self.product is None and not self.join_pending
                and "list" not in self.place and "queued" not in self.place)


# ----------------------------------------------------------------------------
# Crossbar
# ----------------------------------------------------------------------------
class Crossbar:
    def __init__(self, slice_count):
        self.slice_count = slice_count
        self.pointers = [0] * OUTPUTS

    def decide(self, slices, outputs):
        self.granted = [False] * self.slice_count
        for output, fifo in enumerate(outputs):
            if fifo.count() >= FIFO_DEPTH:
                continue
            for offset in range(self.slice_count):
                number = (self.pointers[output] + offset) % self.slice_count
                product = slices[number].product
                if product is not None and product.row & 3 == output:
                    self.granted[number] = True
                    fifo.pushing = product
                    self.pointers[output] = (number + 1) % self.slice_count
                    break


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
class Block:
    def __init__(self, slice_count=4):
        self.slice_count = slice_count
        self.cycle = 0
        self.phase = WALK_SLOT
        self.enable = True
        self.control_enable = True
        self.bound = 0

        # Streams and merge tree
        self.streams = [StreamPort() for _ in range(STREAMS)]
        self.nodes = []
        level = [port.fifo for port in self.streams]
        while len(level) > 1:
            nodes = [MergeNode(level[2 * j], level[2 * j + 1]) for j in range(len(level) // 2)]
            self.nodes.extend(nodes)
            level = [node.fifo for node in nodes]
        self.root = level[0]

        # Tags, slices and outputs
        self.coalescer = Coalescer(slice_count)
        self.pool = TagPool()
        self.requests = Fifo()
        self.response = ResponseUnit(slice_count)
        self.slices = [Slice(number) for number in range(slice_count)]
        self.crossbar = Crossbar(slice_count)
        self.outputs = [Fifo() for _ in range(OUTPUTS)]

        self.request_count = 0
        self.product_count = 0
        self.tags_peak = 0
        self.largest_tag = 0

    def ports(self):
        return PortState(
            [port.ready for port in self.streams],
            list(self.response.ready),
            self.requests.head(),
            [fifo.head() for fifo in self.outputs])

    def step(self, beats, responses, request_ready=True, product_ready=(True,) * OUTPUTS):
        # Ports and merge tree
        for port, beat in zip(self.streams, beats):
            port.decide(beat)
        for node in self.nodes:
            node.decide()

        # Coalescer
        coalescer = self.coalescer
        coalescer.clock(self.root.head(), self.pool.next_tag, self.slices, self.requests.count())
        self.root.popping = coalescer.pop
        if coalescer.closed is not None:
            tag, column, mask, word = coalescer.closed
            self.requests.pushing = Request(tag, column)
        if coalescer.taken is not None:
            self.largest_tag = max(self.largest_tag, coalescer.taken)

        # Responses, crossbar and port pops
        self.response.decide(responses, self.pool)
        self.crossbar.decide(self.slices, self.outputs)
        for fifo, ready in zip(self.outputs, product_ready):
            if ready and fifo.head() is not None:
                fifo.popping = True
                self.product_count += 1
        sent = None
        if request_ready and self.requests.head() is not None:
            self.requests.popping = True
            self.request_count += 1
            sent = self.requests.head().tag

        # Slices
        walk_done = []
        returned = []
        for slice_ in self.slices:
            dealt = None
            if coalescer.deal is not None and coalescer.deal[0] == slice_.number:
                dealt = coalescer.deal
            tag, credit = slice_.clock(self.phase, dealt, self.crossbar.granted[slice_.number])
            if tag is not None:
                walk_done.append((slice_.number, tag))
            if credit:
                returned.append(slice_.number)

        # Edge
        for port in self.streams:
            port.commit()
        for node in self.nodes:
            node.fifo.commit()
        self.requests.commit()
        for fifo in self.outputs:
            fifo.commit()
        self.response.commit(self.slices, returned)

        closed = None
        if coalescer.closed is not None:
            tag, column, mask, word = coalescer.closed
            self.response.table[tag] = word
            closed = (tag, mask)
        self.pool.commit(coalescer.taken, closed, sent, self.response.cleared, walk_done)
        self.tags_peak = max(self.tags_peak, self.pool.in_use())

        # Stop rule
        if self.enable:
            self.bound = max(port.markers + port.open for port in self.streams)
        self.enable = self.control_enable
        for port in self.streams:
            may_run = self.enable or port.markers < self.bound
            port.ready = port.fifo.count() <= 1 and may_run

        self.phase ^= 1
        self.cycle += 1
        for slice_ in self.slices:
            slice_.check_pool()

    def drained(self):
        return (all(port.fifo.count() == 0 for port in self.streams)
                and all(node.fifo.count() == 0 for node in self.nodes)
                and not self.coalescer.open
                and self.requests.count() == 0
                and all(fifo.count() == 0 for fifo in self.response.ports)
                and self.response.lookup is None
                and all(slice_.idle() for slice_ in self.slices)
                and all(fifo.count() == 0 for fifo in self.outputs)
                and self.pool.in_use() == 0
                and not any(self.pool.pending))


# ----------------------------------------------------------------------------
# Workload environment
# ----------------------------------------------------------------------------
class Environment:
    def __init__(self, block, streams, idle_cycles=2000, lag=RESPONSE_LAG, disable_cycle=None):
        self.block = block
        self.streams = streams
        self.idle_cycles = idle_cycles
        self.lag = lag
        self.disable_cycle = disable_cycle

    def run(self, cycles=None, limit=1_000_000):
        block = self.block
        self.positions = positions = [0] * STREAMS
        waiting = [deque() for _ in range(RESPONSE_PORTS)]
        request_number = 0
        last_beat_cycle = None

        self.trace = []
        self.accepted = []
        self.requests = []
        self.responses = []
        self.products = []

        for cycle in range(cycles or limit):
            ports = block.ports()
            self.trace.append(ports)
            if self.disable_cycle is not None and cycle >= self.disable_cycle:
                block.control_enable = False

            # Fetchers and vector buffer
            beats = [self.streams[i][positions[i]] if positions[i] < len(self.streams[i]) else None
                     for i in range(STREAMS)]
            responses = []
            for queue in waiting:
                presented = queue and queue[0][0] <= cycle
                responses.append(queue[0][1] if presented else None)

            block.step(beats, responses)

            # Transfers
            nonzeros = 0
            for i in range(STREAMS):
                if beats[i] is not None and ports.stream_ready[i]:
                    positions[i] += 1
                    nonzeros += not beats[i].last
            self.accepted.append(nonzeros)
            for port in range(RESPONSE_PORTS):
                if responses[port] is not None and ports.response_ready[port]:
                    waiting[port].popleft()
                    self.responses.append((cycle, port, responses[port]))
            if ports.request is not None:
                tag, column = ports.request
                response = Response(tag, vector_element(column))
                waiting[request_number % 2].append((cycle + self.lag, response))
                self.requests.append((cycle, ports.request))
                request_number += 1
            for output, product in enumerate(ports.products):
                if product is not None:
                    self.products.append((cycle, output, product))

            # End of the idle window
            if last_beat_cycle is None and all(
                    positions[i] == len(self.streams[i]) for i in range(STREAMS)):
                last_beat_cycle = cycle
            if cycles is None and last_beat_cycle is not None \
                    and cycle == last_beat_cycle + self.idle_cycles:
                break
        else:
            if cycles is None:
                raise RuntimeError("workload did not finish")

        self.last_beat_cycle = last_beat_cycle
        for slice_ in block.slices:
            slice_.check_pool()
        return self
