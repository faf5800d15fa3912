# ============================================================================
# test_rcs_model.py  Self-test of the scheduler reference model
# ============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rcs_model import (ModelError, ReorderArbiter, Scheduler, bank_port_grant,
                       cfg_read_packet, cfg_write_packet, done_event, field,
                       read_completion, read_packet, REG_AGE_LIMIT,
                       REG_BAD_PACKETS, REG_DROP_COUNT0, REG_ID, REG_STATUS)


def slot_of(descriptor):
    return field(descriptor, 52, 47)


def tag_of(descriptor):
    return field(descriptor, 63, 53)


def finish(model, channel, descriptor, result=0):
    event = done_event(tag_of(descriptor), slot_of(descriptor), field(descriptor, 66, 64), result)
    return model.done(channel, event)


def cfg_read(model, address):
    assert model.host_packet(cfg_read_packet(address))
    return field(model.drain(), 31, 0)


class SlotMapCases(unittest.TestCase):

    def test_same_bucket_in_consecutive_cycles(self):
        model = Scheduler()
        model.host_packet(read_packet(0, 0x0102, 0, 0))
        model.host_packet(read_packet(0, 0x0201, 0, 1))
        first  = model.slot_map.hit(0x0102)
        second = model.slot_map.hit(0x0201)
        self.assertNotEqual(first, second)
        self.assertEqual(model.slot_map.ways[3][:2], [(True, first), (True, second)])

    def test_same_tag_while_allocating(self):
        model = Scheduler()
        model.host_packet(read_packet(0, 0xBEEF, 0, 0))
        model.host_packet(read_packet(1, 0xBEEF, 1, 0))
        slot = model.slot_map.hit(0xBEEF)
        self.assertEqual(model.slot_map.pins[slot], 2)

    def test_full_bucket_replaces_a_way(self):
        model = Scheduler()
        tags  = [0x0000, 0x0101, 0x0202, 0x0303]
        for die, tag in enumerate(tags):
            model.host_packet(read_packet(0, tag, 0, die))
        old_slot = model.slot_map.hit(0x0000)

        model.host_packet(read_packet(0, 0x0404, 0, 4))
        self.assertIsNone(model.slot_map.hit(0x0000))
        self.assertEqual(model.slot_map.pins[old_slot], 1)
        self.assertEqual(model.slot_map.tag[old_slot], 0x0000)

        model.host_packet(read_packet(0, 0x0000, 0, 5))
        self.assertNotEqual(model.slot_map.hit(0x0000), old_slot)

        model.host_packet(read_packet(0, 0x0001, 0, 6))
        self.assertEqual(model.slot_map.ways[1][0], (True, model.slot_map.hit(0x0001)))

    def test_all_slots_pinned_stalls_intake(self):
        model = Scheduler()
        for number in range(64):
            channel, die = divmod(number, 8)
            self.assertTrue(model.host_packet(read_packet(0, 0x1000 + number, channel, die)))
        self.assertEqual(cfg_read(model, REG_STATUS) & 1, 1)

        waiting = read_packet(1, 0x2000, 8, 0)
        self.assertFalse(model.host_packet(waiting))
        self.assertEqual(model.stall_reason, "all slots pinned")

        descriptor = model.turn(0)
        finish(model, 0, descriptor)
        self.assertTrue(model.host_packet(waiting))

    def test_reallocated_slot_retires_and_clears_lane_register(self):
        model = Scheduler()
        model.host_packet(read_packet(0, 0x0AAA, 0, 0))
        descriptor = model.turn(0)
        slot = slot_of(descriptor)
        self.assertEqual(model.partitions[0].lane_slot[0], slot)
        finish(model, 0, descriptor)

        for number in range(1, 64):
            model.host_packet(read_packet(1, 0x3000 + number, 4 + number // 16, number % 8))
        self.assertEqual(model.retired, [])

        model.host_packet(read_packet(2, 0x00A0, 8, 0))
        self.assertEqual(model.retired, [slot])
        self.assertIsNone(model.partitions[0].lane_slot[0])
        self.assertEqual(model.slot_map.ways[0xA0][:2], [(True, slot), (True, slot)])


class BankPortCases(unittest.TestCase):

    def test_write_before_issue_read(self):
        self.assertEqual(bank_port_grant(write=True, issue=True), "write")
        self.assertEqual(bank_port_grant(issue=True), "issue")

    def test_write_before_refill_read(self):
        self.assertEqual(bank_port_grant(write=True, refill=True), "write")

    def test_issue_read_before_refill_read(self):
        self.assertEqual(bank_port_grant(issue=True, refill=True), "issue")
        self.assertEqual(bank_port_grant(bist=True, write=True), "bist")

    def test_new_read_for_idle_die_issues_its_own_entry(self):
        model = Scheduler()
        model.host_packet(read_packet(3, 0x1234, 5, 6, row=0xABCDE, sectors=7, flags=5))
        descriptor = model.turn(5)
        self.assertEqual(field(descriptor, 66, 64), 6)
        self.assertEqual(tag_of(descriptor), 3 << 7)
        self.assertEqual(field(descriptor, 46, 31), 0x1234)
        self.assertEqual(field(descriptor, 30, 7), 0xABCDE)
        self.assertEqual(field(descriptor, 6, 0), 7 << 3 | 5)


class WindowCases(unittest.TestCase):

    def test_arrival_during_refill_joins_overflow(self):
        model = Scheduler()
        model.host_packet(cfg_write_packet(REG_AGE_LIMIT, 0))
        for number in range(9):
            model.host_packet(read_packet(0, 0x100 + number, 2, 3))
        die = model.partitions[0].dies[2][3]
        self.assertEqual((len(die.window), len(die.overflow)), (8, 1))

        first = model.turn(2)
        self.assertEqual(len(die.eligible()), 7)
        self.assertTrue(die.window[-1].refilling)

        model.host_packet(read_packet(0, 0x200, 2, 3))
        self.assertEqual([r.key_tag for r in die.overflow], [0x200])

        order = [field(first, 46, 31)]
        previous = first
        for _ in range(9):
            finish(model, 2, previous)
            previous = model.turn(2)
            order.append(field(previous, 46, 31))
        self.assertEqual(order, [0x100 + n for n in range(9)] + [0x200])


class IntakeCases(unittest.TestCase):

    def test_die_without_credit_stalls(self):
        model = Scheduler()
        for number in range(16):
            self.assertTrue(model.host_packet(read_packet(0, 0x40 + number, 1, 2)))
        waiting = read_packet(0, 0x99, 1, 2)
        self.assertFalse(model.host_packet(waiting))
        self.assertEqual(model.stall_reason, "no die credit")
        model.turn(1)
        self.assertTrue(model.host_packet(waiting))

    def test_full_queue_stalls_until_head_drains(self):
        model = Scheduler()
        for number in range(128):
            channel, die = divmod(number // 16, 8)
            self.assertTrue(model.host_packet(read_packet(4, 0x55, channel * 8 + die % 8, number % 8)))
        waiting = read_packet(4, 0x55, 15, 0)
        self.assertFalse(model.host_packet(waiting))
        self.assertEqual(model.stall_reason, "queue full")

        descriptor = model.turn(0)
        self.assertEqual(tag_of(descriptor), 4 << 7)
        finish(model, 0, descriptor, result=0xCAFE)
        self.assertFalse(model.host_packet(waiting))
        self.assertEqual(model.drain(), read_completion(4 << 7, 0xCAFE))
        self.assertTrue(model.host_packet(waiting))

    def test_packet_type_decides_the_action(self):
        model = Scheduler()
        self.assertTrue(model.host_packet(cfg_write_packet(REG_AGE_LIMIT, 0x1F7)))
        self.assertIsNone(model.drain())
        self.assertEqual(cfg_read(model, REG_AGE_LIMIT), 0xF7)
        self.assertEqual(cfg_read(model, REG_ID), 0x5243_5301)
        model.host_packet(0x7 << 124)
        self.assertEqual(cfg_read(model, REG_BAD_PACKETS), 1)

    def test_second_configuration_read_waits(self):
        model = Scheduler()
        self.assertTrue(model.host_packet(cfg_read_packet(REG_ID)))
        self.assertFalse(model.host_packet(cfg_read_packet(REG_STATUS)))
        with self.assertRaises(ModelError):
            model.host_packet(cfg_read_packet(REG_ID))
        model.drain()
        self.assertTrue(model.host_packet(cfg_read_packet(REG_STATUS)))

    def test_bist_mode_drops_reads(self):
        model = Scheduler(bist_mode=True)
        model.host_packet(read_packet(0, 1, 0, 0))
        self.assertEqual(cfg_read(model, REG_BAD_PACKETS), 1)
        self.assertEqual(cfg_read(model, REG_STATUS), 2)


class SelectorCases(unittest.TestCase):

    def setUp(self):
        self.model = Scheduler()
        self.model.host_packet(cfg_write_packet(REG_AGE_LIMIT, 255))

    def test_lane_match_before_oldest(self):
        model = self.model
        model.host_packet(read_packet(0, 0xA, 0, 0))
        model.host_packet(read_packet(0, 0xB, 0, 0))
        first = model.turn(0)
        self.assertEqual(field(first, 67, 67), 0)
        finish(model, 0, first)

        model.host_packet(read_packet(0, 0xA, 0, 0))
        second = model.turn(0)
        self.assertEqual(field(second, 46, 31), 0xA)
        self.assertEqual(field(second, 67, 67), 0)

    def test_aged_die_issues_oldest(self):
        model = self.model
        model.host_packet(cfg_write_packet(REG_AGE_LIMIT, 1))
        model.host_packet(read_packet(0, 0xA, 0, 0))
        model.host_packet(read_packet(0, 0xB, 0, 0))
        model.host_packet(read_packet(0, 0xA, 0, 0))
        finish(model, 0, model.turn(0))

        model.host_packet(read_packet(0, 0xA, 0, 0))
        self.assertEqual(model.partitions[0].dies[0][0].age, 0)
        matched = model.turn(0)
        self.assertEqual(field(matched, 46, 31), 0xA)
        self.assertEqual(model.partitions[0].dies[0][0].age, 1)
        finish(model, 0, matched)

        aged = model.turn(0)
        self.assertEqual(field(aged, 46, 31), 0xB)

    def test_dies_rotate_and_unmatched_lanes_alternate(self):
        model = self.model
        for number in range(4):
            model.host_packet(read_packet(0, 0x10 + number, 7, number % 2))
        picks = []
        for _ in range(3):
            picks.append(model.turn(7))
            finish(model, 7, picks[-1])
        self.assertEqual([field(d, 66, 64) for d in picks], [0, 1, 0])
        self.assertEqual([field(d, 67, 67) for d in picks], [0, 1, 0])

    def test_requests_for_one_lane_go_in_channel_order(self):
        model     = self.model
        partition = model.partitions[0]
        model.host_packet(read_packet(0, 0x77, 1, 0))
        finish(model, 1, model.turn(1))

        partition.lane_ready[0] = False
        model.host_packet(read_packet(0, 0x77, 0, 0))
        model.host_packet(read_packet(0, 0x77, 2, 0))
        model.host_packet(read_packet(0, 0x78, 0, 1))
        model.turn(0)
        model.turn(2)
        self.assertIsNone(model.turn(0))

        partition.lane_ready[0] = True
        partition.send_lanes()
        partition.send_lanes()
        self.assertEqual([field(r, 34, 33) for _, r in partition.sent[1:]], [2, 0])
        self.assertIsNotNone(model.turn(0))


class CompletionCases(unittest.TestCase):

    def test_done_events_checked_and_dropped(self):
        model = Scheduler()
        model.host_packet(read_packet(0, 1, 0, 0))
        descriptor = model.turn(0)
        self.assertEqual(model.done(0, done_event(5, 0, 0, 0)), [])
        self.assertEqual(model.done(0, done_event(tag_of(descriptor), 0, 1, 0)), [])
        self.assertEqual(finish(model, 0, descriptor), [0])
        self.assertEqual(finish(model, 0, descriptor), [])
        self.assertEqual(cfg_read(model, REG_DROP_COUNT0), 3)

    def test_one_partition_done_events_in_one_cycle(self):
        model = Scheduler()
        for channel in range(4):
            model.host_packet(read_packet(channel, 0x20, channel, 0))
        events = {}
        for channel in range(4):
            descriptor = model.turn(channel)
            events[channel] = done_event(tag_of(descriptor), slot_of(descriptor), 0, channel)
        partition = model.partitions[0]
        partition.forward_pointer = 2
        self.assertEqual(model.done_cycle(0, events), [2 << 7, 3 << 7, 0 << 7, 1 << 7])

    def test_drain_keeps_queue_order_with_holes(self):
        model = Scheduler()
        for die in range(4):
            model.host_packet(read_packet(9, 0x30, 0, die))
        issued = [model.turn(0) for _ in range(4)]
        for index in (2, 1, 3):
            finish(model, 0, issued[index], result=index)
        self.assertIsNone(model.drain())
        finish(model, 0, issued[0], result=0)
        words = [model.drain() for _ in range(5)]
        self.assertEqual(words[:4], [read_completion(9 << 7 | n, n) for n in range(4)])
        self.assertIsNone(words[4])
        for word in words[:4]:
            model.checker.observe(word)

    def test_checker_rejects_completion_out_of_order(self):
        model = Scheduler()
        for die in range(2):
            model.host_packet(read_packet(1, 0x30, 0, die))
        first, second = model.turn(0), model.turn(0)
        finish(model, 0, first, result=10)
        finish(model, 0, second, result=11)
        with self.assertRaises(ModelError):
            model.checker.observe(read_completion(1 << 7 | 1, 11))

    def test_checker_rejects_completion_before_done(self):
        model = Scheduler()
        model.host_packet(read_packet(1, 0x30, 0, 0))
        model.turn(0)
        with self.assertRaises(ModelError):
            model.checker.observe(read_completion(1 << 7, 0))

    def test_reorder_bank_conflicts(self):
        arbiter = ReorderArbiter()
        granted, _ = arbiter.cycle({0: 0x003, 2: 0x10B})
        self.assertEqual(granted, {0})
        granted, _ = arbiter.cycle({0: 0x00B, 2: 0x10B})
        self.assertEqual(granted, {2})
        granted, drain_read = arbiter.cycle({1: 0x205}, drain_tag=0x085)
        self.assertEqual((granted, drain_read), ({1}, False))
        _, drain_read = arbiter.cycle({1: 0x205}, drain_tag=0x086)
        self.assertTrue(drain_read)

    def test_configuration_response_goes_first(self):
        model = Scheduler()
        model.host_packet(read_packet(0, 1, 0, 0))
        finish(model, 0, model.turn(0), result=7)
        model.host_packet(cfg_read_packet(REG_ID))
        self.assertEqual(field(model.drain(), 63, 62), 0b10)
        self.assertEqual(model.drain(), read_completion(0, 7))


if __name__ == "__main__":
    unittest.main(verbosity=2)
