"""Generates the directed and random case files in tests/cases/ from the reference model."""

import argparse
import random
from pathlib import Path

from case_writer import CaseWriter
from tcb_model import (ERROR, SLOT_LIMIT, SLOT_SELECT, STATUS, SWIZZLE, WAVE_STATE, order_of, stride_of)

GENERATOR = "model/make_cases.py"
ROOT = Path(__file__).resolve().parent.parent


class Values:
    """Distinct 32-bit word values."""

    def __init__(self, start):
        self.next = start

    def take(self, count=4):
        taken = []
        for _ in range(count):
            self.next += 1
            mixed = (self.next * 0x9E3779B1) & 0xFFFFFFFF
            taken.append(mixed ^ (mixed >> 15))
        return taken


def write_patch(writer, values, slot, cps, attrs, mask=0xF):
    for cp in range(cps):
        for group in range(stride_of(attrs) // 4):
            writer.beat(slot, cp, group, mask, values.take())


def read_patch(writer, slot, cps, attrs, port=0, per_edge=1):
    """Read every word of a patch, four attributes of one control point per request."""
    sent = 0
    for cp in range(cps):
        for group in range(stride_of(attrs) // 4):
            writer.read(port, slot, 0xF, [cp] * 4, [4 * group + lane for lane in range(4)])
            port = (port + 1) % 4
            sent += 1
            if sent % per_edge == 0:
                writer.step()
    return port


def wave_state(writer, slot):
    writer.reg_write(SLOT_SELECT, slot)
    return writer.reg_read(WAVE_STATE)


def case_waves():
    """Allocation order and timing, wave counts, frees and the wave error bits."""
    w = CaseWriter("allocation, wave counters and frees", GENERATOR)

    # back-to-back allocations with the request held
    w.alloc(1, 1)
    first = w.run_until_response()
    w.alloc(2, 16)
    second = w.run_until_response()
    w.alloc(1, 4)
    third = w.run_until_response()
    w.step(2)
    w.mark()
    for slot in (first, second, third):
        w.check_descriptor(slot)
    w.check_status()

    # launch and retire of one slot in one cycle
    w.launch(second)
    w.step()
    w.launch(second)
    w.retire(second)
    w.step()
    w.launch(second, last=True)
    w.retire(second)
    w.step()
    w.step(3)
    w.mark()
    wave_state(w, second)
    w.check_error()

    # a close that meets the last retire frees the slot
    w.launch(second, empty=True)
    w.retire(second)
    w.step(4)
    w.mark()
    wave_state(w, second)
    w.check_status()

    # close at count zero of a culled patch
    w.launch(third, empty=True)
    w.step(4)
    w.mark()
    wave_state(w, third)
    w.check_status()

    # last wave launched at count zero, freed by its retire
    w.launch(first, last=True)
    w.step(3)
    w.mark()
    wave_state(w, first)
    w.retire(first)
    w.step(3)
    w.mark()
    wave_state(w, first)
    w.check_status()
    w.check_error()

    # error bits 2 to 4
    slot = w.allocate(4, 4)
    w.step()
    w.retire(slot)
    w.step(3)
    w.mark()
    w.check_error()
    w.retire(120)
    w.step(3)
    w.mark()
    w.check_error(mask=~0x4 & 0xFFFFFFFF)
    w.reg_write(ERROR, 0x3F)
    w.launch(121, last=True)
    w.step(3)
    w.mark()
    w.check_error()
    wave_state(w, 121)

    # At count 255 a launch beside a retire of its slot is applied, and a launch alone waits. The
    # two launches taken in the next two cycles are held behind it: one of another slot, applied
    # after it, and a closing one of the full slot, which waits again.
    other = w.allocate(1, 1)
    w.launch(other)
    w.step(3)
    w.mark()
    for _ in range(255):
        w.launch(slot)
        w.step()
    w.launch(slot)
    w.retire(slot)
    w.step()
    w.launch(slot)
    w.step()
    w.launch(other)
    w.step()
    w.launch(slot, last=True)
    w.step(4)
    w.mark(waiting=True)
    wave_state(w, slot)
    wave_state(w, other)
    w.check_error()
    w.retire(slot)
    w.step(5)
    w.mark(waiting=True)
    wave_state(w, slot)
    wave_state(w, other)
    w.retire(slot)
    w.step(3)
    w.mark()
    wave_state(w, slot)
    w.check_error()
    close(w, other)
    w.step(3)
    w.mark()

    # an empty close at count 255 is applied at once
    w.launch(slot, empty=True)
    w.step(3)
    w.mark()
    wave_state(w, slot)
    w.check_error()
    for _ in range(255):
        w.retire(slot)
        w.step()
    w.step(3)
    w.mark()
    wave_state(w, slot)
    w.check_status()
    w.check_error()

    # a launch applied at the commit edge sees the slot free, and one applied at the next edge counts
    w.alloc(1, 1)
    w.step()
    w.launch(0)
    w.retire(0)
    w.step()
    w.launch(0)
    response = w.run_until_response()
    w.step(3)
    w.mark()
    wave_state(w, response)
    w.check_error()

    # lowest free slot and buddy runs
    slots = [w.allocate(cps, attrs) for cps, attrs in ((1, 1), (2, 16), (1, 1), (4, 16), (1, 1))]
    w.step(2)
    w.mark()
    for slot in slots:
        w.check_descriptor(slot)
    w.launch(slots[1], empty=True)
    w.step(4)
    w.mark()
    again = w.allocate(1, 8)
    w.step(2)
    w.mark()
    w.check_descriptor(again)
    w.check_status()

    # a slot freed at F is committed at F + 1 when other chunks are free
    w.reg_write(SLOT_LIMIT, 10)
    w.reg_read(SLOT_LIMIT)
    live = [slot for slot in range(10) if w.model.allocated[slot]]
    while len(live) < 10:
        live.append(w.allocate(1, 4))
    w.step(2)
    w.mark()
    w.check_status()
    w.alloc(1, 4)
    w.step(5)
    victim = live[3]
    w.launch(victim, empty=True)
    w.run_until_response()
    w.step(2)
    w.mark()
    w.check_status()

    # closes taken one edge before the request, with it and one edge after it free the slot at
    # A + 1, A + 2 and A + 3, and the request is committed at A + 3, A + 3 and A + 4
    for lead, delay in ((1, 4), (0, 4), (-1, 5)):
        victim = next(slot for slot in live if w.model.count[slot] == 0 and not w.model.closed[slot])
        accepted = w.time + 1
        while w.time <= accepted - min(lead, 0):
            if w.time == accepted - lead:
                w.launch(victim, empty=True)
            if w.time == accepted:
                w.alloc(1, 4)
            w.step()
        assert w.run_until_response() == victim
        assert w.time - 1 == accepted + delay
        w.step(2)
        w.mark()
        w.check_status()

    # a waiting allocation that needs the freed chunks commits one edge later
    w.reg_write(SLOT_LIMIT, 128)
    big = []
    while w.model.free_run(6) is not None:
        big.append(w.allocate(32, 32))
    w.step(2)
    w.mark()
    w.check_status()
    while w.model.free_run(0) is not None:
        w.allocate(1, 1)
    w.step(2)
    w.mark()
    w.check_status()
    w.alloc(32, 32)
    w.step(6)
    w.launch(big[1], empty=True)
    w.run_until_response()
    w.step(2)
    w.mark()
    w.check_status()

    # a waiting request shows in the status register
    w.alloc(1, 1)
    w.step(4)
    w.mark(waiting=True)
    w.reg_read(STATUS)
    w.launch(big[0], empty=True)
    w.run_until_response()
    w.step(2)
    w.mark()
    w.check_status()
    w.check_error()

    # every slot counts to 255 while the slot before it retires down to zero and frees; at 255 a
    # launch waits, and an empty close behind it goes in once a retire has released it
    for slot in range(128):
        if w.model.allocated[slot]:
            close(w, slot)
    w.step(4)
    w.mark()
    for _ in range(128):
        w.allocate(1, 1)
    w.step(2)
    w.mark()
    for slot in range(128):
        for _ in range(255):
            w.launch(slot)
            if slot > 0:
                w.retire(slot - 1)
            w.step()
        w.launch(slot)
        w.step(3)
        w.mark(waiting=True)
        w.check_error()
        w.launch(slot, empty=True)
        w.retire(slot)
        w.step()
        w.until_launched()
        w.step(3)
        w.mark()
        w.check_error()
    for _ in range(255):
        w.retire(127)
        w.step()
    w.step(4)
    w.mark()
    w.check_status()
    w.check_error()
    return w


def case_patches():
    """The largest patch beside its neighbours, out-of-range beats and lanes, and back-to-back reads."""
    w = CaseWriter("largest patch, out-of-range access and back-to-back reads", GENERATOR)
    values = Values(0x2000)

    # orders 0, 6, 5, 4, 3, 2, 1, 0 fill chunks 0 to 127, then the next lands at 128
    sizes = [(4, 4), (32, 32), (32, 16), (16, 16), (8, 16), (4, 16), (2, 16), (3, 4), (4, 16)]
    slots = []
    for cps, attrs in sizes:
        slots.append(w.allocate(cps, attrs))
    w.step(2)
    w.mark()
    for slot in slots:
        w.check_descriptor(slot)
    w.check_status()

    # neighbours first, then the largest patch over them
    for slot, (cps, attrs) in zip(slots, sizes):
        if (cps, attrs) != (32, 32):
            write_patch(w, values, slot, cps, attrs)
            w.step()
    w.fence()
    write_patch(w, values, slots[1], 32, 32)
    w.fence()
    port = 0
    for slot, (cps, attrs) in zip(slots, sizes):
        port = read_patch(w, slot, cps, attrs, port, per_edge=2)
    w.mark()
    w.check_error()

    # beats outside the small patch at chunk 0, whose neighbour is at chunk 1
    small, neighbour = slots[0], slots[7]
    w.beat(small, 4, 0, 0xF, values.take())
    w.beat(small, 0, 1, 0xF, values.take())
    w.beat(small, 31, 7, 0xF, values.take())
    w.step()
    w.mark()
    w.check_error(mask=0x1, clear=False)
    w.reg_write(ERROR, 0x2)
    w.check_error()
    read_patch(w, neighbour, 3, 4)
    read_patch(w, small, 4, 4)
    w.mark()
    w.check_error()

    # lanes outside the run read the masked row of the patch's own run
    w.read(0, small, 0xF, [4, 5, 17, 31], [0, 1, 2, 3])
    w.read(1, neighbour, 0x5, [4, 0, 8, 0], [3, 0, 0, 0])
    w.mark()
    w.check_error(mask=0x2)

    # words past the attribute count or control-point count inside the run
    w.read(2, neighbour, 0xF, [3, 3, 0, 1], [0, 3, 3, 3])
    w.mark()
    w.check_error()

    # partial masks keep the other words
    w.beat(neighbour, 1, 0, 0x5, values.take())
    w.beat(neighbour, 2, 0, 0xA, values.take())
    w.fence()
    read_patch(w, neighbour, 3, 4, port=3)
    w.mark()

    # back-to-back reads of one sub-bank from different ports
    medium = slots[3]
    for port in range(4):
        w.read(port, medium, 0x1, [port, 0, 0, 0], [0, 0, 0, 0], exact=True)
        w.step()
    for port in range(4):
        w.read(port, medium, 0xF, [2 * port + 1] * 4, [4, 5, 6, 7], exact=True)
        w.step()
    for rounds in range(4):
        for port in range(4):
            group = (port + rounds) % 4
            w.read(port, medium, 0xF, [rounds + 4 * port] * 4, [4 * group + lane for lane in range(4)], exact=True)
        w.step()
    w.step(12)
    w.mark()
    w.check_error()
    return w


def case_swizzle():
    """Patches of every swizzle mode, with the mode changed while older patches are written and read."""
    w = CaseWriter("swizzle modes and mode changes", GENERATOR)
    values = Values(0x3000)
    patches = []

    for mode in range(4):
        w.reg_write(SWIZZLE, mode)
        w.reg_read(SWIZZLE)
        for cps, attrs in ((8, 16), (5, 7), (16, 32)):
            slot = w.allocate(cps, attrs)
            w.step(2)
            w.mark()
            w.check_descriptor(slot)
            patches.append((slot, cps, attrs))

        # write the patches of this mode and read the older ones
        for slot, cps, attrs in patches[-3:]:
            write_patch(w, values, slot, cps, attrs)
        port = mode
        for slot, cps, attrs in patches[:-3]:
            port = read_patch(w, slot, cps, attrs, port)
        w.mark()

    # mode 3 uses the slot number, so slots 12 to 15 change the placement
    while max(slot for slot, _, _ in patches) < 15:
        slot = w.allocate(4, 12)
        w.step(2)
        w.mark()
        patches.append((slot, 4, 12))
        write_patch(w, values, slot, 4, 12)
        w.mark()
    w.reg_write(SWIZZLE, 1)
    port = 0
    for slot, cps, attrs in patches:
        port = read_patch(w, slot, cps, attrs, port, per_edge=2)
    w.mark()
    w.check_error()
    return w


def case_burst():
    """A slot freed during a 256-beat hull burst is reallocated in the next cycle."""
    w = CaseWriter("slot freed and reallocated during a hull burst", GENERATOR)
    values = Values(0x4000)
    w.reg_write(SLOT_LIMIT, 2)
    large = w.allocate(32, 32)
    small = w.allocate(2, 8)
    w.step(2)
    w.mark()
    w.launch(small, last=True)
    w.step(3)
    w.mark()

    write_patch(w, values, large, 32, 32)
    w.step(2)
    w.alloc(3, 8)
    w.step(100)
    w.retire(small)
    fresh = w.run_until_response()
    assert fresh == small
    w.step(3)
    write_patch(w, values, fresh, 3, 8)
    w.fence()
    read_patch(w, large, 32, 32, per_edge=4)
    read_patch(w, fresh, 3, 8, port=2)
    w.mark()
    w.check_status()
    w.check_error()
    return w


def case_slots():
    """Every slot allocated, written, read and freed in a scattered order, with buddy runs in a fragmented map."""
    rng = random.Random(7)
    w = CaseWriter("every slot and a fragmented chunk map", GENERATOR)
    values = Values(0x5000)
    sizes = {}

    # all 128 slots, orders 0 and 1, then one more waits
    for index in range(128):
        cps, attrs = (1, 1 + index % 8) if index % 2 == 0 else (2, 16)
        slot = w.allocate(cps, attrs)
        sizes[slot] = (cps, attrs)
    w.step(2)
    w.mark()
    w.check_status()

    # one beat and one read of every slot
    for slot in sizes:
        w.beat(slot, 0, 0, 0xF, values.take())
    w.fence()
    for slot in sizes:
        w.read(slot % 4, slot, 0xF, [0] * 4, [0, 1, 2, 3])
        if slot % 4 == 3:
            w.step()
    w.mark()
    w.check_error()

    # each slot rewritten while the slots that differ from it in one bit stay live, freed by a launch
    # in even rounds and by a retire in odd ones, and given a run of another size in each round
    for bit in range(7):
        low = [slot for slot in range(128) if not slot >> bit & 1]
        for slot in low:
            if bit % 2:
                w.launch(slot, last=True)
                w.step(3)
            close(w, slot)
        w.step(4)
        w.mark()
        for slot in low:
            sizes[slot] = (1, 1 + slot % 8) if (slot + bit) % 2 else (2, 16)
            if not w.would_commit(*sizes[slot], within=8):
                sizes[slot] = (1, 1)
            w.allocate(*sizes[slot])
            w.beat(slot, 0, 0, 0xF, values.take())
        w.step(2)
        w.fence()
        for index, slot in enumerate(slot for slot in range(128) if slot >> bit & 1):
            w.read(index % 4, slot, 0xF, [0] * 4, [0, 1, 2, 3])
            if index % 4 == 3:
                w.step()
        w.mark()
    w.check_status()

    # the slot limit at every slot: with only slot i free, a limit of i holds an allocation and i + 1 lets it in
    for slot in range(128):
        w.reg_write(SLOT_LIMIT, slot)
        close(w, slot)
        w.step(4)
        w.mark()
        w.alloc(*sizes[slot])
        w.step(4)
        w.mark(waiting=True)
        w.reg_read(STATUS)
        w.reg_write_then_response(SLOT_LIMIT, slot + 1)
        w.beat(slot, 0, 0, 0xF, values.take())
        w.fence()
    w.reg_write(SLOT_LIMIT, 128)
    w.alloc(4, 16)
    w.step(4)
    w.mark(waiting=True)
    w.check_status()

    # a wave on every slot, a retire of the one before on every third, and every fourth closed
    for slot in range(128):
        w.launch(slot)
        if slot % 3 == 0 and slot > 0:
            w.retire(slot - 1)
        w.step()
    for slot in range(1, 128, 4):
        w.launch(slot, last=True)
        w.step()
    w.step(3)
    w.mark(waiting=True)
    for slot in range(128):
        wave_state(w, slot)

    # free in a scattered order, by each of the ways a patch can close
    order = list(range(128))
    rng.shuffle(order)
    for slot in order[:48]:
        close(w, slot)
    w.step(4)
    w.mark()
    w.check_status()
    w.check_error()

    # new patches of mixed orders land in the lowest free slots and runs
    placed = []
    for _ in range(60):
        cps, attrs = rng.choice(((1, 1), (1, 12), (2, 16), (4, 16), (3, 32), (8, 16), (16, 8), (32, 16), (32, 32)))
        if not w.would_commit(cps, attrs, within=10):
            continue
        placed.append(w.allocate(cps, attrs))
    w.step(2)
    w.mark()
    for slot in placed:
        w.check_descriptor(slot)
    w.check_status()
    for slot in placed:
        cps, attrs = w.model.descriptors[slot].cps, w.model.descriptors[slot].attrs
        write_patch(w, values, slot, cps, attrs)
    w.fence()
    port = 0
    for slot in placed:
        cps, attrs = w.model.descriptors[slot].cps, w.model.descriptors[slot].attrs
        port = read_patch(w, slot, cps, attrs, port, per_edge=3)
    w.mark()

    # the older patches still read back through their own base entries
    for slot in range(128):
        if w.model.allocated[slot] and slot not in placed:
            w.read(slot % 4, slot, 0xF, [0] * 4, [0, 1, 2, 3])
            if slot % 4 == 3:
                w.step()
    w.mark()

    # the remaining slots close, and the whole map is free again
    for slot in range(128):
        if w.model.allocated[slot]:
            close(w, slot)
    w.step(4)
    w.mark()
    w.check_status()
    w.check_error()
    for _ in range(4):
        slot = w.allocate(32, 32)
        w.step(2)
        w.mark()
        w.check_descriptor(slot)
    w.check_status()
    w.launch(127)
    w.step(3)
    w.mark()
    w.check_error()

    # Patches of one order fill the map run after run, back to back, for every order above 0. A
    # run whose free flag missed its commit would be handed out twice, and one patch's last word
    # would then read back as another's.
    for slot in range(128):
        if w.model.allocated[slot]:
            close(w, slot)
    w.step(4)
    w.mark()
    for cps, attrs in ((2, 16), (4, 16), (8, 16), (16, 16), (16, 32), (32, 32)):
        groups = stride_of(attrs) // 4
        placed = []
        while w.model.free_run(order_of(cps, attrs)) is not None:
            placed.append(w.allocate(cps, attrs))
        w.step(2)
        w.mark()
        w.check_status()
        for slot in placed:
            w.beat(slot, cps - 1, groups - 1, 0xF, values.take())
        w.fence()
        for index, slot in enumerate(placed):
            w.read(index % 4, slot, 0xF, [cps - 1] * 4, [4 * (groups - 1) + lane for lane in range(4)])
            if index % 4 == 3:
                w.step()
        w.mark()
        for slot in placed:
            close(w, slot)
        w.step(4)
        w.mark()
        w.check_status()
    w.check_error()
    return w


def close(w, slot):
    """Free a slot whatever its count and closed flag. Waves of the last edge must have been applied."""
    assert w.launch_hold is None
    model = w.model
    launches = model.launches + ([model.launch_port] if model.launch_port else [])
    assert slot not in [launch[0] for launch in launches] and slot not in (model.retire_port, model.retire_pending)
    count = w.model.count[slot]
    assert count < 255
    if w.model.closed[slot]:
        for _ in range(count):
            w.retire(slot)
            w.step()
    elif count == 0:
        w.launch(slot, empty=True)
        w.step()
    elif count == 1 and slot % 2:
        w.launch(slot, empty=True)
        w.retire(slot)
        w.step()
    else:
        w.launch(slot, last=True)
        w.step()
        for _ in range(count + 1):
            w.retire(slot)
            w.step()


def case_registers():
    """Register map, reset values, unused bits, write-one-to-clear and the patch-constant port."""
    w = CaseWriter("register map and patch constants", GENERATOR)
    for address in (SLOT_LIMIT, SWIZZLE, STATUS, ERROR, SLOT_SELECT, WAVE_STATE):
        w.reg_read(address)
    for address in (0x08, 0x10, 0x3F, 0x80, 0xFF):
        w.reg_write(address, 0xFFFFFFFF)
        w.reg_read(address)
    w.reg_write(STATUS, 0xFFFFFFFF)
    w.reg_write(WAVE_STATE, 0xFFFFFFFF)
    w.reg_read(STATUS)
    w.reg_write(SLOT_LIMIT, 0xFFFFFFFF)
    w.reg_read(SLOT_LIMIT)
    w.reg_write(SWIZZLE, 0xFFFFFFFE)
    w.reg_read(SWIZZLE)
    w.reg_write(SLOT_SELECT, 0xFFFFFFFF)
    w.reg_read(SLOT_SELECT)
    w.reg_write(SWIZZLE, 0)
    w.reg_write(SLOT_SELECT, 0)

    # limits above 128 act as 128, and 0 allows none
    w.reg_write(SLOT_LIMIT, 200)
    for _ in range(4):
        w.allocate(1, 1)
    w.step(2)
    w.mark()
    w.reg_write(SLOT_LIMIT, 2)
    w.reg_read(SLOT_LIMIT)
    wave_state(w, 3)
    w.check_status()
    w.alloc(1, 1)
    w.step(4)
    w.mark(waiting=True)
    w.reg_read(STATUS)
    w.launch(3, empty=True)
    w.step(6)
    w.mark(waiting=True)
    w.reg_read(STATUS)
    w.launch(1, empty=True)
    w.run_until_response()
    w.step(2)
    w.mark()
    w.reg_write(SLOT_LIMIT, 0)
    w.reg_read(SLOT_LIMIT)
    w.launch(0, empty=True)
    w.step(4)
    w.mark()
    w.check_status()
    w.alloc(2, 2)
    w.step(8)
    w.mark(waiting=True)
    w.reg_read(STATUS)
    w.reg_write_then_response(SLOT_LIMIT, 1)
    w.check_status()

    # error bits clear only where a one is written
    w.launch(100)
    w.retire(101)
    w.step(3)
    w.mark()
    w.check_error(clear=False)
    w.reg_write(ERROR, 0x10)
    w.check_error(clear=False)
    w.reg_write(ERROR, 0xFFFFFFC0)
    w.check_error(clear=False)
    w.reg_write(ERROR, 0x08)
    w.check_error()

    # patch constants are written only for open patches, so every slot is allocated first
    w.reg_write(SLOT_LIMIT, 128)
    while w.model.free_slot() is not None:
        w.allocate(1, 1)
    w.step(2)
    w.mark()
    w.check_status()

    # the write channel holds the port after reset
    data = [int.from_bytes(bytes((seed * 37 + index) & 0xFF for index in range(32)), "little") for seed in range(12)]
    for index in range(4):
        w.pc_write(index, index & 1, data[index])
        w.step()
    w.step(2)
    for index in range(4):
        w.pc_read(index, index & 1)
        w.step()
        while w.pc_read_hold:
            w.step()
    w.step(5)
    w.mark()

    # both busy alternate, one slot and half in back-to-back cycles
    w.pc_write(9, 1, data[4])
    w.pc_read(9, 1)
    w.step()
    while w.pc_write_hold or w.pc_read_hold:
        w.step()
    w.pc_write(9, 1, data[5])
    w.pc_read(9, 1)
    w.step()
    while w.pc_write_hold or w.pc_read_hold:
        w.step()
    w.pc_write(9, 1, data[6])
    w.step()
    w.pc_read(9, 1)
    w.step()
    while w.pc_read_hold:
        w.step()
    w.pc_write(127, 0, data[7])
    w.step()
    while w.pc_write_hold:
        w.step()
    w.pc_write(127, 1, data[8])
    w.pc_read(127, 0)
    w.step()
    while w.pc_write_hold or w.pc_read_hold:
        w.step()
    w.pc_read(127, 1)
    w.step()
    while w.pc_read_hold:
        w.step()
    w.step(5)
    w.mark()

    # a lone read waits one cycle for the port, then streams
    for index in range(3):
        w.pc_read(index, index & 1)
        w.step()
        while w.pc_read_hold:
            w.step()
    w.step(5)
    w.mark()
    return w


def finish(w, rng, slot, count):
    """Bring a patch with its reads done to a free slot, in one of the ways a patch can close."""
    while count > 1:
        w.retire(slot)
        count -= 1
        w.step()
    if count == 0:
        w.launch(slot, empty=True)
        w.step()
        return
    how = rng.randrange(3)
    if how == 0:
        w.launch(slot, empty=True)
        w.retire(slot)
    elif how == 1:
        w.launch(slot, last=True)
        w.retire(slot)
        w.step()
        w.retire(slot)
    else:
        w.launch(slot, last=True)
        w.step()
        w.retire(slot)
        w.step()
        w.retire(slot)
    w.step()


def random_read(w, rng, port, slot, cps, attrs):
    lanes = rng.randrange(16) if rng.random() < 0.1 else rng.choice((0xF, 0xF, 0x3, 0x7, 0x9))
    stride = stride_of(attrs)
    if rng.random() < 0.05:
        cp_list = [rng.randrange(32) for _ in range(4)]
        attr_list = [rng.randrange(32) for _ in range(4)]
    elif rng.random() < 0.5:
        cp_list = [rng.randrange(cps)] * 4
        group = rng.randrange(stride // 4)
        attr_list = [4 * group + lane for lane in range(4)]
    else:
        cp_list = [rng.randrange(cps) for _ in range(4)]
        attr_list = [rng.randrange(stride) for _ in range(4)]
    w.read(port, slot, lanes, cp_list, attr_list)


def tick(w, fresh, counts):
    events = w._edge()
    if events.commit_slot is not None:
        descriptor = w.model.descriptors[events.commit_slot]
        fresh[events.commit_slot] = (descriptor.cps, descriptor.attrs)
        counts[events.commit_slot] = 0


def case_random(seed, blocks=14):
    """Random traffic with bank conflicts, allocation churn, waves and patch constants."""
    rng = random.Random(seed)
    w = CaseWriter(f"random traffic, seed {seed}", GENERATOR)
    values = Values(0x100000 * seed)
    writing, reading, finishing, fresh = {}, {}, {}, {}
    counts = {}
    w.reg_write(SLOT_LIMIT, rng.choice((12, 20, 128)))

    for _ in range(blocks):
        if rng.random() < 0.5:
            w.reg_write(SWIZZLE, rng.randrange(4))
        for slot in list(finishing):
            finish(w, rng, slot, counts.pop(slot))
            del finishing[slot]

        length = rng.randrange(120, 260)
        alloc_times = sorted(rng.randrange(0, length // 2) for _ in range(rng.randrange(1, 4)))
        beats = [(slot, cp, group) for slot, (cps, attrs) in writing.items()
                 for cp in range(cps) for group in range(stride_of(attrs) // 4)]
        rng.shuffle(beats)
        open_slots = sorted(set(writing) | set(reading))
        pc_slots = [rng.choice(open_slots) for _ in range(4)] if open_slots else []

        start = w.time
        while w.time - start < length:
            now = w.time - start

            # allocation, only of a size that commits within the block
            if alloc_times and now >= alloc_times[0] and w.alloc_hold is None and w.model.out.alloc_req_ready:
                alloc_times.pop(0)
                if rng.random() < 0.5:
                    cps, attrs = rng.randrange(1, 33), rng.randrange(1, 33)
                else:
                    cps, attrs = rng.randrange(1, 9), rng.randrange(1, 17)
                if w.would_commit(cps, attrs):
                    w.alloc(cps, attrs)

            # waves, never letting a live patch reach zero
            live = list(counts)
            if live and rng.random() < 0.3:
                slot = rng.choice(live)
                if counts[slot] < 200:
                    w.launch(slot)
                    counts[slot] += 1
            if live and rng.random() < 0.25:
                slot = rng.choice(live)
                if counts[slot] > 1:
                    w.retire(slot)
                    counts[slot] -= 1
            if w.launch_hold is None and rng.random() < 0.02:
                slot = rng.randrange(110, 128)
                if not w.model.allocated[slot]:
                    w.launch(slot)

            if pc_slots and rng.random() < 0.08 and w.pc_write_hold is None:
                w.pc_write(rng.choice(pc_slots), rng.randrange(2), rng.getrandbits(256))
            if pc_slots and rng.random() < 0.08 and w.pc_read_hold is None:
                w.pc_read(rng.choice(pc_slots), rng.randrange(2))

            # beats of the patches being written, a few outside the patch
            for _ in range(rng.choice((0, 1, 1, 2))):
                if beats:
                    slot, cp, group = beats.pop()
                    mask = 0xF if rng.random() < 0.8 else rng.randrange(16)
                    w.beat(slot, cp, group, mask, values.take())
                    cps, attrs = writing[slot]
                    if rng.random() < 0.03 and cps < 32:
                        w.beat(slot, rng.randrange(cps, 32), group, 0xF, values.take())
                    if rng.random() < 0.03 and stride_of(attrs) < 32:
                        w.beat(slot, cp, rng.randrange(stride_of(attrs) // 4, 8), 0xF, values.take())

            # reads of the patches written before, with bank conflicts
            if reading:
                for port in range(4):
                    if rng.random() < 0.4:
                        slot = rng.choice(list(reading))
                        random_read(w, rng, port, slot, *reading[slot])

            tick(w, fresh, counts)

        while w.alloc_hold or w.pc_write_hold or w.pc_read_hold or not w.model.quiet():
            tick(w, fresh, counts)
        for slot, cp, group in beats:
            w.beat(slot, cp, group, 0xF, values.take())
        w.mark()
        w.check_error()
        w.check_status()

        # new patches are written next, written ones are read, and read ones finish
        for slot in list(reading):
            if rng.random() < 0.5:
                finishing[slot] = reading.pop(slot)
        reading.update(writing)
        writing = dict(fresh)
        fresh.clear()
    return w


CASES = {
    "waves": case_waves,
    "patches": case_patches,
    "swizzle": case_swizzle,
    "burst": case_burst,
    "slots": case_slots,
    "registers": case_registers,
    "random_1": lambda: case_random(1),
    "random_2": lambda: case_random(2),
    "random_3": lambda: case_random(3),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name in args.names or CASES:
        text = CASES[name]().text()
        (folder / f"{name}.case").write_text(text)
        print(f"{name}.case: {text.count(chr(10))} lines")


if __name__ == "__main__":
    main()
