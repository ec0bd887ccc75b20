import unittest
from pathlib import Path

import make_cases
from tcb_model import (ERROR, SLOT_LIMIT, STATUS, WAVE_STATE, SLOT_SELECT, Descriptor, Inputs, Tcb,
                       order_of, stride_of, swizzle)


def allocate(tcb, cps, attrs):
    """Returns (accept edge, response edge, slot)."""
    tcb.edge(Inputs(alloc_valid=True, alloc_cps_m1=cps - 1, alloc_attrs_m1=attrs - 1))
    accepted = tcb.edge_number
    for _ in range(50):
        tcb.edge()
        if tcb.out.alloc_rsp_valid:
            return accepted, tcb.edge_number, tcb.out.alloc_rsp_slot
    raise AssertionError("no response")


class Addressing(unittest.TestCase):

    def test_swizzle_is_one_to_one_and_spreads_beats(self):
        for mode in range(4):
            for row in (0, 5, 131, 255):
                for slot in (0, 7, 13, 127):
                    places = {swizzle(position, row, slot, mode) for position in range(16)}
                    self.assertEqual(len(places), 16)
                    for group in range(4):
                        banks = {swizzle(4 * group + lane, row, slot, mode)[0] for lane in range(4)}
                        self.assertEqual(len(banks), 4)

    def test_mode_zero_is_the_identity(self):
        for position in range(16):
            self.assertEqual(swizzle(position, 9, 3, 0), (position & 3, position >> 2))

    def test_sizes(self):
        self.assertEqual(stride_of(1), 4)
        self.assertEqual(stride_of(17), 20)
        self.assertEqual(order_of(1, 1), 0)
        self.assertEqual(order_of(4, 4), 0)
        self.assertEqual(order_of(5, 4), 1)
        self.assertEqual(order_of(32, 32), 6)

    def test_descriptor_fields(self):
        descriptor = Descriptor(cps=32, attrs=32, base=64, order=6, mode=3)
        word = descriptor.word()
        self.assertEqual(word & 31, 31)
        self.assertEqual(word >> 5 & 31, 31)
        self.assertEqual(word >> 10 & 15, 8)
        self.assertEqual(word >> 14 & 255, 64)
        self.assertEqual(word >> 22 & 7, 6)
        self.assertEqual(word >> 25 & 3, 3)

    def test_out_of_range_accesses(self):
        tcb = Tcb()
        _, _, slot = allocate(tcb, 4, 4)
        self.assertEqual(tcb.hull_beat(slot, 4, 0, 0xF, 1), {})
        self.assertEqual(tcb.error, 1)
        tcb.hull_beat(slot, 0, 0, 0xF, 5 | 6 << 128)
        lanes = tcb.read(slot, 0x3, [4, 0, 0, 0], [0, 1, 0, 0])
        self.assertEqual(tcb.error, 3)
        self.assertEqual(lanes[0].data, 5)
        self.assertEqual(lanes[1].data, 6)


class Allocation(unittest.TestCase):

    def test_commit_three_edges_after_accept(self):
        tcb = Tcb()
        tcb.edge(Inputs(alloc_valid=True))
        self.assertIsNone(tcb.edge().commit_slot)
        self.assertIsNone(tcb.edge().commit_slot)
        self.assertEqual(tcb.edge().commit_slot, 0)
        self.assertFalse(tcb.out.alloc_rsp_valid)
        tcb.edge()
        self.assertTrue(tcb.out.alloc_rsp_valid)
        self.assertEqual(tcb.out.alloc_rsp_slot, 0)
        self.assertTrue(tcb.out.alloc_req_ready)

    def test_ready_low_until_response(self):
        tcb = Tcb()
        tcb.edge(Inputs(alloc_valid=True))
        self.assertFalse(tcb.out.alloc_req_ready)
        for _ in range(3):
            self.assertFalse(tcb.edge(Inputs(alloc_valid=True)).alloc_accepted)
            self.assertFalse(tcb.out.alloc_req_ready)
            self.assertFalse(tcb.out.alloc_rsp_valid)
        tcb.edge(Inputs(alloc_valid=True))
        self.assertTrue(tcb.out.alloc_rsp_valid)
        self.assertTrue(tcb.out.alloc_req_ready)

    def test_buddy_runs(self):
        tcb = Tcb()
        bases = []
        for cps, attrs in ((1, 1), (2, 16), (1, 1)):
            _, _, slot = allocate(tcb, cps, attrs)
            bases.append(tcb.descriptors[slot].base)
        self.assertEqual(bases, [0, 2, 1])

    def test_freed_slot_is_committed_next_edge(self):
        tcb = Tcb()
        tcb.reg_write(SLOT_LIMIT, 1)
        _, _, slot = allocate(tcb, 1, 1)
        tcb.edge(Inputs(alloc_valid=True))
        tcb.edge()
        tcb.edge(Inputs(launch_valid=True, launch_slot=slot, launch_empty=True))
        self.assertEqual(tcb.edge().freed, [])
        events = tcb.edge()
        self.assertEqual(events.freed, [slot])
        events = tcb.edge()
        self.assertEqual(events.commit_slot, slot)

    def test_slot_freed_early_is_committed_at_three_edges(self):
        tcb = Tcb()
        tcb.reg_write(SLOT_LIMIT, 1)
        _, _, slot = allocate(tcb, 1, 1)
        tcb.edge(Inputs(launch_valid=True, launch_slot=slot, launch_empty=True))
        tcb.edge(Inputs(alloc_valid=True))
        self.assertEqual(tcb.edge().freed, [slot])
        self.assertIsNone(tcb.edge().commit_slot)
        self.assertEqual(tcb.edge().commit_slot, slot)

    def test_freed_chunks_come_back_one_edge_later(self):
        tcb = Tcb()
        for _ in range(4):
            allocate(tcb, 32, 32)
        tcb.edge(Inputs(alloc_valid=True, alloc_cps_m1=31, alloc_attrs_m1=31))
        tcb.edge()
        tcb.edge(Inputs(launch_valid=True, launch_slot=2, launch_empty=True))
        self.assertEqual(tcb.edge().freed, [])
        self.assertEqual(tcb.edge().freed, [2])
        self.assertIsNone(tcb.edge().commit_slot)
        self.assertEqual(tcb.edge().commit_slot, 2)

    def test_slot_limit_zero_allows_none(self):
        tcb = Tcb()
        tcb.reg_write(SLOT_LIMIT, 0)
        tcb.edge(Inputs(alloc_valid=True))
        for _ in range(10):
            tcb.edge()
        self.assertEqual(tcb.reg_read(STATUS) >> 24, 1)


class Waves(unittest.TestCase):

    def setUp(self):
        self.tcb = Tcb()
        _, _, self.slot = allocate(self.tcb, 2, 2)

    def wave(self, **inputs):
        self.tcb.edge(Inputs(**inputs))
        self.tcb.edge()
        return self.tcb.edge()

    def state(self):
        self.tcb.reg_write(SLOT_SELECT, self.slot)
        return self.tcb.reg_read(WAVE_STATE)

    def test_applied_two_edges_after_accept(self):
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot, retire_valid=True, retire_slot=self.slot))
        self.assertEqual(self.tcb.count[self.slot], 0)
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=self.slot))
        self.assertEqual(self.tcb.count[self.slot], 1)
        self.tcb.edge()
        self.assertEqual(self.tcb.count[self.slot], 1)
        self.tcb.edge()
        self.assertEqual(self.tcb.count[self.slot], 0)
        self.assertEqual(self.tcb.error, 0)

    def test_launch_at_the_commit_edge_sees_the_slot_free(self):
        tcb = Tcb()
        tcb.edge(Inputs(alloc_valid=True))
        tcb.edge(Inputs(launch_valid=True, launch_slot=0))
        tcb.edge(Inputs(launch_valid=True, launch_slot=0))
        self.assertEqual(tcb.edge().commit_slot, 0)
        self.assertEqual(tcb.error, 1 << 4)
        tcb.edge()
        self.assertEqual(tcb.count[0], 1)

    def test_close_at_count_zero(self):
        events = self.wave(launch_valid=True, launch_slot=self.slot, launch_empty=True)
        self.assertEqual(events.freed, [self.slot])
        self.assertEqual(self.state(), 0x100)

    def test_close_with_last_retire(self):
        self.wave(launch_valid=True, launch_slot=self.slot)
        events = self.wave(launch_valid=True, launch_slot=self.slot, launch_empty=True,
                           retire_valid=True, retire_slot=self.slot)
        self.assertEqual(events.freed, [self.slot])

    def test_launch_and_retire_in_one_cycle(self):
        self.wave(launch_valid=True, launch_slot=self.slot)
        self.wave(launch_valid=True, launch_slot=self.slot, retire_valid=True, retire_slot=self.slot)
        self.assertEqual(self.state(), 0x201)
        self.assertEqual(self.tcb.error, 0)

    def test_error_bits(self):
        self.wave(retire_valid=True, retire_slot=self.slot)
        self.assertEqual(self.tcb.error, 1 << 2)
        self.wave(retire_valid=True, retire_slot=100)
        self.assertEqual(self.tcb.error, 1 << 2 | 1 << 3)
        self.wave(launch_valid=True, launch_slot=101)
        self.assertEqual(self.tcb.error, 0x1C)
        self.tcb.reg_write(ERROR, 0x24)
        self.assertEqual(self.tcb.reg_read(ERROR), 0x18)

    def fill(self, slot=None):
        slot = self.slot if slot is None else slot
        for _ in range(255):
            self.tcb.edge(Inputs(launch_valid=True, launch_slot=slot))
        self.tcb.edge()
        self.tcb.edge()
        self.assertTrue(self.tcb.out.wave_launch_ready)
        self.assertEqual(self.tcb.count[slot], 255)

    def test_launch_at_255_waits(self):
        self.fill()
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
        self.assertTrue(self.tcb.out.wave_launch_ready)
        self.tcb.edge()
        self.assertTrue(self.tcb.out.wave_launch_ready)
        for _ in range(20):
            self.tcb.edge()
            self.assertFalse(self.tcb.out.wave_launch_ready)
        self.assertEqual(self.state(), 0x2FF)
        self.assertEqual(self.tcb.error, 0)
        self.assertFalse(self.tcb.quiet())
        self.assertTrue(self.tcb.quiet(waiting=True))

    def test_launch_refused_while_waiting(self):
        self.fill()
        for _ in range(3):
            events = self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
            self.assertTrue(events.launch_accepted)
        events = self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
        self.assertFalse(events.launch_accepted)
        self.assertEqual(len(self.tcb.launches), 3)

    def test_retire_releases_waiting_launch(self):
        self.fill()
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
        self.tcb.edge()
        self.tcb.edge()
        self.assertFalse(self.tcb.out.wave_launch_ready)
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=self.slot))
        self.assertFalse(self.tcb.out.wave_launch_ready)
        self.tcb.edge()
        self.assertFalse(self.tcb.out.wave_launch_ready)
        self.tcb.edge()
        self.assertTrue(self.tcb.out.wave_launch_ready)
        self.assertEqual(self.tcb.launches, [])
        self.assertEqual(self.state(), 0x2FF)
        self.assertEqual(self.tcb.error, 0)

    def test_retire_of_another_slot_does_not_release(self):
        _, _, other = allocate(self.tcb, 1, 1)
        self.wave(launch_valid=True, launch_slot=other)
        self.fill()
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=other))
        self.tcb.edge()
        self.tcb.edge()
        self.assertFalse(self.tcb.out.wave_launch_ready)
        self.assertEqual(self.tcb.count[other], 0)

    def test_launch_and_retire_at_255_in_one_cycle(self):
        self.fill()
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot, retire_valid=True, retire_slot=self.slot))
        for _ in range(3):
            self.tcb.edge()
            self.assertTrue(self.tcb.out.wave_launch_ready)
        self.assertEqual(self.state(), 0x2FF)
        self.assertEqual(self.tcb.error, 0)

    def test_retire_one_cycle_after_the_launch_at_255(self):
        self.fill()
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=self.slot))
        self.assertTrue(self.tcb.out.wave_launch_ready)
        self.tcb.edge()
        self.assertFalse(self.tcb.out.wave_launch_ready)
        self.tcb.edge()
        self.assertTrue(self.tcb.out.wave_launch_ready)
        self.assertEqual(self.state(), 0x2FF)
        self.assertEqual(self.tcb.error, 0)

    def test_retire_before_the_launch_at_254(self):
        self.fill()
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=self.slot))
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
        for _ in range(3):
            self.tcb.edge()
            self.assertTrue(self.tcb.out.wave_launch_ready)
        self.assertEqual(self.state(), 0x2FF)

    def test_empty_at_255_is_applied(self):
        self.fill()
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot, launch_empty=True))
        self.tcb.edge()
        self.tcb.edge()
        self.assertTrue(self.tcb.out.wave_launch_ready)
        self.assertEqual(self.state(), 0x3FF)
        for _ in range(255):
            self.tcb.edge(Inputs(retire_valid=True, retire_slot=self.slot))
        self.assertEqual(self.tcb.edge().freed, [])
        self.assertEqual(self.tcb.edge().freed, [self.slot])
        self.assertEqual(self.state(), 0x100)

    def test_waiting_last_closes_when_applied(self):
        self.fill()
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot, launch_last=True))
        self.tcb.edge()
        self.tcb.edge()
        self.assertEqual(self.state(), 0x2FF)
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=self.slot))
        self.tcb.edge()
        self.assertEqual(self.state(), 0x2FF)
        self.tcb.edge()
        self.assertEqual(self.state(), 0x3FF)

    def test_two_held_launches_keep_order(self):
        _, _, other = allocate(self.tcb, 1, 1)
        _, _, culled = allocate(self.tcb, 1, 1)
        self.fill()

        # taken at T, T + 1 and T + 2, refused from T + 3
        for slot, empty in ((self.slot, False), (other, False), (culled, True)):
            events = self.tcb.edge(Inputs(launch_valid=True, launch_slot=slot, launch_empty=empty))
            self.assertTrue(events.launch_accepted)
        self.assertFalse(self.tcb.out.wave_launch_ready)
        events = self.tcb.edge(Inputs(launch_valid=True, launch_slot=other))
        self.assertFalse(events.launch_accepted)
        for _ in range(5):
            self.tcb.edge()
        self.assertEqual(self.tcb.count[other], 0)
        self.assertTrue(self.tcb.allocated[culled])

        # released by the retire at R, then applied at R + 3 and R + 4
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=self.slot))
        self.tcb.edge()
        self.assertFalse(self.tcb.out.wave_launch_ready)
        self.tcb.edge()
        self.assertTrue(self.tcb.out.wave_launch_ready)
        self.assertEqual(self.tcb.count[other], 0)
        events = self.tcb.edge(Inputs(launch_valid=True, launch_slot=other))
        self.assertTrue(events.launch_accepted)
        self.assertEqual(self.tcb.count[other], 1)
        self.assertTrue(self.tcb.allocated[culled])
        events = self.tcb.edge()
        self.assertEqual(events.freed, [culled])
        self.assertEqual(self.tcb.count[other], 1)
        self.tcb.edge()
        self.assertEqual(self.tcb.count[other], 2)
        self.assertEqual(self.tcb.count[self.slot], 255)
        self.assertEqual(self.tcb.error, 0)

    def test_queued_launch_waits_again_at_255(self):
        self.fill()
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=self.slot))
        self.tcb.edge()
        self.assertFalse(self.tcb.out.wave_launch_ready)
        self.tcb.edge()
        self.assertTrue(self.tcb.out.wave_launch_ready)
        self.tcb.edge()
        self.assertFalse(self.tcb.out.wave_launch_ready)
        self.assertEqual(len(self.tcb.launches), 1)

    def test_waiting_launch_of_a_freed_slot_behind(self):
        self.fill()
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=90))
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=self.slot))
        self.tcb.edge()
        self.tcb.edge()
        self.assertEqual(self.tcb.error, 0)
        self.tcb.edge()
        self.assertEqual(self.tcb.error, 1 << 4)
        self.assertEqual(self.tcb.launches, [])

    def test_retire_overtaking_a_held_launch(self):
        _, _, other = allocate(self.tcb, 1, 1)
        self.fill()
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=other))
        self.tcb.edge()
        self.tcb.edge()
        self.tcb.edge()
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=other))
        for _ in range(20):
            self.tcb.edge()
        self.assertEqual(self.tcb.error, 0)
        self.assertEqual(self.tcb.count[other], 0)

        # the hold clears, and the held launch adds no wave
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=self.slot))
        for _ in range(4):
            self.tcb.edge()
        self.assertTrue(self.tcb.out.wave_launch_ready)
        self.assertEqual(self.tcb.launches, [])
        self.assertEqual(self.tcb.count[other], 0)
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=other, launch_empty=True))
        self.tcb.edge()
        self.assertEqual(self.tcb.edge().freed, [other])

        for _ in range(255):
            self.tcb.edge(Inputs(retire_valid=True, retire_slot=self.slot))
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot, launch_empty=True))
        self.tcb.edge()
        self.assertEqual(self.tcb.edge().freed, [self.slot])
        self.assertEqual(self.tcb.error, 0)

    def test_retire_overtaking_the_second_held_launch(self):
        _, _, culled = allocate(self.tcb, 1, 1)
        _, _, other = allocate(self.tcb, 1, 1)
        self.fill()
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=culled, launch_empty=True))
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=other, launch_last=True))
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=other))
        for _ in range(5):
            self.tcb.edge()
        self.assertEqual(self.tcb.error, 0)
        self.assertEqual(self.tcb.launches[2], [other, True, False, True])

        # applied at R + 3 and R + 4, the last launch closing its slot at count 0
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=self.slot))
        self.tcb.edge()
        self.tcb.edge()
        self.assertEqual(self.tcb.edge().freed, [culled])
        self.assertEqual(self.tcb.edge().freed, [other])
        self.assertEqual(self.tcb.error, 0)

    def test_retire_meeting_a_held_launch_as_it_leaves(self):
        _, _, other = allocate(self.tcb, 1, 1)
        self.fill()
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot, launch_empty=True))
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=other))
        for _ in range(5):
            self.tcb.edge()

        # released at R, the launch of the other slot is applied at R + 4, after its retire at R + 3
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=self.slot))
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=other))
        self.tcb.edge()
        self.assertEqual(len(self.tcb.launches), 2)
        self.tcb.edge()
        self.assertEqual(self.tcb.launches, [[other, False, False, True]])
        self.tcb.edge()
        self.assertEqual(self.tcb.count[other], 0)
        self.assertEqual(self.tcb.error, 0)

    def test_retire_ahead_of_a_held_launch_is_an_error(self):
        _, _, other = allocate(self.tcb, 1, 1)
        self.fill()
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot, retire_valid=True, retire_slot=other))
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=other))
        for _ in range(3):
            self.tcb.edge()
        self.assertEqual(self.tcb.error, 1 << 2)
        self.assertEqual(self.tcb.launches[1], [other, False, False, False])
        self.tcb.edge(Inputs(retire_valid=True, retire_slot=self.slot))
        for _ in range(4):
            self.tcb.edge()
        self.assertEqual(self.tcb.count[other], 1)

    def test_reset_clears_waiting_launch(self):
        self.fill()
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot))
        self.tcb.edge(Inputs(launch_valid=True, launch_slot=self.slot, retire_valid=True, retire_slot=self.slot))
        self.assertFalse(self.tcb.out.wave_launch_ready)
        self.tcb.reset()
        self.assertTrue(self.tcb.out.wave_launch_ready)
        self.assertEqual(self.tcb.launches, [])
        self.assertIsNone(self.tcb.launch_port)
        self.assertIsNone(self.tcb.retire_port)
        self.assertIsNone(self.tcb.retire_pending)


class PatchConstants(unittest.TestCase):

    def test_grant_and_latency(self):
        tcb = Tcb()
        self.assertTrue(tcb.out.pc_wr_ready)
        tcb.edge(Inputs(pc_wr_valid=True, pc_wr_slot=4, pc_wr_data=77, pc_rd_valid=True, pc_rd_slot=4))
        self.assertTrue(tcb.out.pc_rd_ready)
        tcb.edge(Inputs(pc_rd_valid=True, pc_rd_slot=4))
        accepted = tcb.edge_number
        self.assertTrue(tcb.out.pc_rd_ready)
        while not tcb.out.pc_rsp_valid:
            tcb.edge()
        self.assertEqual(tcb.edge_number, accepted + 3)
        self.assertEqual(tcb.out.pc_rsp_data, 77)


class Cases(unittest.TestCase):

    def test_committed_cases_match_the_generator(self):
        folder = Path(__file__).resolve().parent.parent / "tests" / "cases"
        for name, build in make_cases.CASES.items():
            text = build().text()
            self.assertEqual(text, (folder / f"{name}.case").read_text(), f"{name}.case is stale")


if __name__ == "__main__":
    unittest.main()
