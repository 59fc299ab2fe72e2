import unittest

import qae_ref as ref


def command(queue, op, payload=0, tag=0):
    return ref.Command(queue, op, payload, 0, tag)


class Fixture(unittest.TestCase):
    def setUp(self):
        self.memory = ref.Memory()
        self.block = ref.QueueBlock(self.memory)

    def make_queue(self, queue, base, log2n, first=0):
        self.block.write_qcfg(queue, base, log2n)
        self.block.ring(queue).initialize(self.memory, first)

    def peer(self, queue):
        return ref.Peer(self.block.ring(queue), self.memory, self.block.snoop)

    def enq(self, queue, payload):
        (done,) = self.block.issue(command(queue, ref.OP_ENQ, payload))
        return done.status

    def deq(self, queue, op=ref.OP_DEQ_POLL):
        done = self.block.issue(command(queue, op))
        return (done[0].status, done[0].payload) if done else None


class SlotProtocol(Fixture):
    def test_fifo_full_and_empty(self):
        self.make_queue(0, 0x1000, 2)
        self.assertEqual([self.enq(0, 10 + i) for i in range(5)], [ref.OK] * 4 + [ref.FULL])
        self.assertEqual([self.deq(0) for _ in range(5)],
                         [(ref.OK, 10 + i) for i in range(4)] + [(ref.EMPTY, 0)])

    def test_bad_request(self):
        self.make_queue(0, 0x1000, 2)
        self.assertEqual(self.deq(0, ref.OP_RESERVED), (ref.BAD_REQUEST, 0))
        self.assertEqual(self.enq(9, 1), ref.BAD_REQUEST)

    def test_ring_state_from_memory(self):
        self.make_queue(0, 0x1000, 3)
        for i in range(6):
            self.enq(0, i)
        self.deq(0)
        self.block.flush()
        self.assertEqual(self.block.ring(0).state(self.memory), (1, 6, [1, 2, 3, 4, 5]))


class FillCorrection(Fixture):
    def test_peer_used_ticket_zero(self):
        # N = 8, a peer enqueues and dequeues ticket 0, so slot 0 holds 8
        self.make_queue(0, 0x1000, 3)
        peer = self.peer(0)
        self.assertEqual(peer.enqueue(77), ref.OK)
        self.assertEqual(peer.dequeue(), (ref.OK, 77))
        self.assertEqual(self.enq(0, 5), ref.OK)
        self.assertEqual(self.block.tail[0], 2)
        self.assertEqual(self.deq(0), (ref.OK, 5))

    def test_peer_laps_past_16_bits(self):
        self.make_queue(0, 0x1000, 10)
        self.enq(0, 1)
        self.assertEqual(self.deq(0), (ref.OK, 1))
        peer = self.peer(0)
        peer.head = peer.tail = 1
        for i in range(70000):
            peer.enqueue(i)
            peer.dequeue()
        peer.enqueue(0xBEEF)
        self.assertEqual(self.deq(0), (ref.OK, 0xBEEF))
        self.assertEqual(self.deq(0), (ref.EMPTY, 0))
        self.assertEqual(self.enq(0, 2), ref.OK)
        self.assertEqual(peer.dequeue(), (ref.OK, 2))


class Waiters(Fixture):
    def test_woken_in_order(self):
        self.make_queue(0, 0x1000, 3)
        for tag in range(3):
            self.assertEqual(self.block.issue(command(0, ref.OP_DEQ_BLOCK, tag=tag)), [])
        woken = []
        for payload in (7, 8, 9):
            woken += self.block.issue(command(0, ref.OP_ENQ, payload, tag=10))[1:]
        self.assertEqual([(c.tag, c.payload) for c in woken], [(0, 7), (1, 8), (2, 9)])

    def test_wait_full(self):
        self.make_queue(0, 0x1000, 3)
        for tag in range(ref.WAITER_ENTRIES):
            self.block.issue(command(0, ref.OP_DEQ_BLOCK, tag=tag))
        self.assertEqual(self.deq(0, ref.OP_DEQ_BLOCK), (ref.WAIT_FULL, 0))

    def test_poll_sees_peer_enqueue(self):
        self.make_queue(0, 0x1000, 3)
        self.assertIsNone(self.deq(0, ref.OP_DEQ_BLOCK))
        self.peer(0).enqueue(42)
        self.assertEqual([(c.status, c.payload) for c in self.block.poll()], [(ref.OK, 42)])


class Resets(Fixture):
    def test_core_reset_with_large_sequences(self):
        # ring used for 40,000 tickets before, so 16-bit compares from 0 would alias
        self.make_queue(0, 0x1000, 3, first=40000)
        self.enq(0, 1)
        self.enq(0, 2)
        self.assertEqual(self.block.tail[0], 40002)
        self.block.core_reset()
        self.assertEqual(self.block.cache, {})
        self.block.write_qcfg(0, 0x1000, 3)
        self.assertEqual(self.deq(0), (ref.OK, 1))
        self.assertEqual(self.enq(0, 3), ref.OK)
        self.assertEqual([self.deq(0) for _ in range(2)], [(ref.OK, 2), (ref.OK, 3)])

    def test_core_reset_without_flush_aliases(self):
        self.make_queue(0, 0x1000, 3, first=40000)
        self.enq(0, 1)
        self.block.write_qcfg(0, 0x1000, 3)
        self.assertNotEqual(self.deq(0), (ref.OK, 1))

    def test_link_reset_loses_held_data(self):
        self.make_queue(0, 0x1000, 3)
        self.enq(0, 1)
        self.block.link_reset()
        self.assertEqual(self.block.ring(0).state(self.memory), (0, 0, []))

    def test_link_reset_fails_commands_waiting_for_fills(self):
        # queue 1's line is resident, so its waiter's fill has arrived; queue 2's has not
        self.make_queue(1, 0x1000, 3)
        self.make_queue(2, 0x2000, 3)
        self.make_queue(3, 0x3000, 3)
        self.enq(1, 5)
        filled = command(1, ref.OP_DEQ_POLL, tag=1)
        unfilled = command(2, ref.OP_ENQ, 6, tag=2)
        ready = command(3, ref.OP_ENQ, 7, tag=3)
        done = self.block.link_reset([(filled, True), (ready, False), (unfilled, True)])
        self.assertEqual(sorted((c.tag, c.status) for c in done),
                         [(1, ref.LINK_ERROR), (2, ref.LINK_ERROR), (3, ref.OK)])
        self.assertEqual(self.block.ring(1).state(self.memory), (0, 0, []))
        self.assertEqual(self.block.ring(2).state(self.memory), (0, 0, []))

    def test_ready_command_after_link_reset_sees_memory(self):
        # the lost enqueue leaves the tail ahead of memory, so the ring is undefined
        self.make_queue(0, 0x1000, 3)
        self.enq(0, 1)
        (done,) = self.block.link_reset([(command(0, ref.OP_DEQ_POLL, tag=4), False)])
        self.assertEqual((done.tag, done.status), (4, ref.EMPTY))
        self.assertEqual(self.block.tail[0], 1)

    def test_link_reset_voids_held_snoop(self):
        self.make_queue(0, 0x1000, 3)
        self.enq(0, 1)
        line = self.block.ring(0).line_of(0)
        self.block.hold_snoop(line)
        self.assertEqual(self.block.held_snoops, {line})
        self.block.link_reset()
        self.block.answer_snoops()
        self.assertEqual(self.block.held_snoops, set())
        self.assertEqual(self.block.ring(0).state(self.memory), (0, 0, []))

    def test_held_snoop_answered_with_data(self):
        self.make_queue(0, 0x1000, 3)
        self.enq(0, 1)
        self.block.hold_snoop(self.block.ring(0).line_of(0))
        self.assertEqual(self.enq(0, 2), ref.OK)
        self.block.answer_snoops()
        self.assertEqual(self.block.cache, {})
        self.assertEqual(self.block.ring(0).state(self.memory), (0, 2, [1, 2]))

    def test_parked_dequeuer_survives_link_reset(self):
        self.make_queue(0, 0x1000, 3)
        self.assertIsNone(self.deq(0, ref.OP_DEQ_BLOCK))
        self.assertEqual(self.block.link_reset(), [])
        woken = self.block.issue(command(0, ref.OP_ENQ, 9, tag=5))
        self.assertEqual([(c.status, c.payload) for c in woken], [(ref.OK, 0), (ref.OK, 9)])


if __name__ == "__main__":
    unittest.main()
