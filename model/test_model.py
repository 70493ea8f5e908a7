# ============================================================================
# test_model.py : fast self-checks of the reference model
# ============================================================================
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gen_workload import beat_word, trace_word
from sge_model import (STREAMS, WAITERS, Beat, Block, Environment, PortState, Product, Request,
                       bf16_multiply, vector_element)

MARKER = Beat(True, 0, 0, 0)


def column_streams(columns, generator):
    streams = [[] for _ in range(STREAMS)]
    for column, count in columns:
        for _ in range(count):
            row = generator.getrandbits(24)
            value = generator.getrandbits(1) << 15 | generator.randint(60, 190) << 7 \
                | generator.getrandbits(7)
            streams[generator.randrange(STREAMS)].append(Beat(False, column, row, value))
    for stream in streams:
        stream.append(MARKER)
    return streams


def expected_products(streams):
    expected = []
    for stream in streams:
        for beat in stream:
            if not beat.last:
                value = bf16_multiply(beat.value, vector_element(beat.column))
                expected.append((beat.row & 3, beat.row, value))
    return sorted(expected)


def run_streams(streams, slice_count):
    block = Block(slice_count)
    run = Environment(block, streams, idle_cycles=1500).run()
    seen = sorted((output, product.row, product.value) for _, output, product in run.products)
    return block, run, seen


# ----------------------------------------------------------------------------
# Product format
# ----------------------------------------------------------------------------
class ProductTest(unittest.TestCase):
    def test_special_cases(self):
        cases = [
            (0x7F00, 0x4080, 0x7F800000),
            (0x0080, 0x3F00, 0x00000000),
            (0x8080, 0x3F00, 0x80000000),
            (0x3F80, 0x3F80, 0x3F800000),
            (0x3FC0, 0x3FC0, 0x40100000),
            (0xC000, 0x4040, 0xC0C00000),
            (0x7FC1, 0x3F80, 0x7FC00000),
            (0x7F80, 0x0000, 0x7FC00000),
            (0x0000, 0xFF80, 0x7FC00000),
            (0xFF80, 0x4000, 0xFF800000),
            (0x7F80, 0x8001, 0x7FC00000),
            (0x0001, 0x4000, 0x00000000),
            (0x8040, 0x4000, 0x80000000),
            (0x0080, 0x3F80, 0x00800000),
            (0x7F7F, 0x3F80, 0x7F7F0000),
        ]
        for left, right, product in cases:
            with self.subTest(left=hex(left), right=hex(right)):
                self.assertEqual(bf16_multiply(left, right), product)
                self.assertEqual(bf16_multiply(right, left), product)

    def test_vector_element(self):
        self.assertEqual(vector_element(0x0000), 0x3E00)
        self.assertEqual(vector_element(0x0103), 0xBF80)
        self.assertEqual(vector_element(0xFE00), 0x3E7F)


# ----------------------------------------------------------------------------
# File layouts
# ----------------------------------------------------------------------------
class LayoutTest(unittest.TestCase):
    def test_trace_word(self):
        ready = [True] + [False] * (STREAMS - 1)
        products = [None, None, None, Product(0xABCDEF, 0x12345678)]
        ports = PortState(ready, [False, True], Request(0x55, 0x89ABCDEF), products)
        word = trace_word(ports)
        self.assertEqual(word >> 286, 0)
        self.assertEqual(word >> 270 & 0xFFFF, 0x0001)
        self.assertEqual(word >> 268 & 0x3, 0x2)
        self.assertEqual(word >> 267 & 0x1, 1)
        self.assertEqual(word >> 260 & 0x7F, 0x55)
        self.assertEqual(word >> 228 & 0xFFFFFFFF, 0x89ABCDEF)
        self.assertEqual(word >> 224 & 0xF, 0x8)
        self.assertEqual(word >> 200 & 0xFFFFFF, 0xABCDEF)
        self.assertEqual(word >> 96 & 0xFFFFFFFF, 0x12345678)
        self.assertEqual(word & ((1 << 200) - (1 << 128)), 0)
        self.assertEqual(word & ((1 << 96) - 1), 0)

    def test_beat_word(self):
        word = beat_word(Beat(True, 0x01234567, 0x89ABCD, 0xEF01))
        self.assertEqual(f"{word:019x}", "1" "01234567" "89abcd" "ef01")


# ----------------------------------------------------------------------------
# Merge tree
# ----------------------------------------------------------------------------
class MergeTest(unittest.TestCase):
    def test_order_and_latency(self):
        generator = random.Random(3)
        streams = [[] for _ in range(STREAMS)]
        for stream_number, stream in enumerate(streams):
            for column in sorted(generator.sample(range(40), 6)):
                stream.append(Beat(False, column, stream_number << 8 | column, 0x3F80))
            stream.append(MARKER)

        block = Block(4)
        taken = [0] * STREAMS
        dealt = []
        for cycle in range(120):
            ready = block.ports().stream_ready
            beats = [stream[count] if count < len(stream) else None
                     for stream, count in zip(streams, taken)]
            block.step(beats, [None, None])
            for i in range(STREAMS):
                taken[i] += beats[i] is not None and ready[i]
            if block.coalescer.deal is not None:
                dealt.append((cycle, block.coalescer.deal[1]))

        # Equal columns leave the tree in stream order
        order = [row for _, row in dealt]
        self.assertEqual(order, sorted(order, key=lambda row: (row & 0xFF, row >> 8)))
        self.assertEqual([cycle for cycle, _ in dealt], list(range(5, 5 + 6 * STREAMS)))


# ----------------------------------------------------------------------------
# Response to first product
# ----------------------------------------------------------------------------
class LatencyTest(unittest.TestCase):
    def test_first_product(self):
        latencies = set()
        for lag in (24, 25, 40, 41):
            streams = [[MARKER] for _ in range(STREAMS)]
            streams[5] = [Beat(False, 77, 0x123456, 0x3F80), MARKER]
            block = Block(4)
            run = Environment(block, streams, lag=lag).run(cycles=120)
            self.assertEqual(len(run.responses), 1)
            self.assertEqual(len(run.products), 1)
            latencies.add(run.products[0][0] - run.responses[0][0])
        self.assertEqual(latencies, {7, 8})


# ----------------------------------------------------------------------------
# Pool, suffix, join and chain
# ----------------------------------------------------------------------------
class PoolTest(unittest.TestCase):
    def test_long_columns_three_slices(self):
        generator = random.Random(5)
        columns = []
        for number in range(40):
            count = 300 if number % 8 == 0 else generator.randint(1, 5)
            columns.append((100 + 10 * number, 750 if number == 0 else count))
        streams = column_streams(columns, generator)
        block, run, seen = run_streams(streams, 3)

        self.assertEqual(seen, expected_products(streams))
        self.assertTrue(block.drained())
        totals = {name: sum(slice_.statistics[name] for slice_ in block.slices)
                  for name in block.slices[0].statistics}
        self.assertGreater(totals["suffixes"], 0)
        self.assertGreater(totals["joins_empty"], 0)
        self.assertGreater(totals["joins_written"], 0)
        self.assertGreater(totals["chain_reads"], 0)
        self.assertGreater(totals["chain_allocations"], 0)

    def test_column_longer_than_pool(self):
        for slice_count, count in ((3, 1100), (4, 1100), (3, 2500)):
            with self.subTest(slices=slice_count, count=count):
                generator = random.Random(slice_count)
                streams = column_streams([(9, count), (12, 3)], generator)
                block, run, seen = run_streams(streams, slice_count)

                self.assertEqual(seen, expected_products(streams))
                self.assertTrue(block.drained())
                columns = [request.column for _, request in run.requests]
                self.assertGreater(columns.count(9), 1)
                self.assertEqual(columns.count(12), 1)
                for slice_ in block.slices:
                    self.assertEqual(slice_.fill, WAITERS)
                    if count > 2 * slice_count * WAITERS:
                        self.assertGreater(slice_.statistics["chain_last"], 0)


# ----------------------------------------------------------------------------
# Stop rule
# ----------------------------------------------------------------------------
class StopTest(unittest.TestCase):
    def test_enable_cleared_in_phase(self):
        generator = random.Random(9)
        streams = []
        for stream_number in range(STREAMS):
            stream = []
            for phase in range(3):
                for column in sorted(generator.sample(range(1000), 20)):
                    stream.append(Beat(False, column, generator.getrandbits(24), 0x3F80))
                stream.append(MARKER)
            streams.append(stream)

        block = Block(4)
        environment = Environment(block, streams, disable_cycle=300)
        run = environment.run(cycles=1200)

        markers = [sum(beat.last for beat in stream[:taken])
                   for stream, taken in zip(streams, environment.positions)]
        self.assertEqual(len(set(markers)), 1)
        self.assertTrue(all(stream[taken - 1].last
                            for stream, taken in zip(streams, environment.positions)))
        accepted = [stream[:taken] for stream, taken in zip(streams, environment.positions)]
        seen = sorted((output, product.row, product.value) for _, output, product in run.products)
        self.assertEqual(seen, expected_products(accepted))
        self.assertTrue(block.drained())
        self.assertFalse(any(block.ports().stream_ready))


if __name__ == "__main__":
    unittest.main()
