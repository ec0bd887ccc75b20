Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: pin and area counts against the floorplan,
timing budgets across the levels, the clock and power plans, and the design's
own hazards. Each finding up to R12 was fixed in the plan before the RTL was
written. R13 to R15 came from a second review, after the RTL was written, and
were fixed in the RTL and the interface specification. R16 to R21 came from a
review of the first full layout pass (runs 11 to 19) and changed the
floorplan, the per-slot tables, the wave and allocation ports, the clock plan
and the planned sizes. The last column names the testbench run or flow run
that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slot 5 at count 1 is closed by an empty launch in the cycle in which
       its last wave retires. With a launch and a retire cancelling, the count
       stays 1 with the slot closed and the slot leaks. A culled patch closed
       at count 0 never frees.
     - serious
     - Next count is count plus a non-empty launch minus a retire. The slot is
       freed when allocated, next closed and next count zero.
     - bench run ``test=waves``
   * - R2
     - A 32 by 32 patch sent as 32 in a 5-bit field reads as 0, gets one chunk,
       and its beats overwrite 63 chunks of other patches.
     - serious
     - ``alloc_req_cps`` and ``alloc_req_attrs`` carry the count minus one.
     - bench run ``test=patches``
   * - R3
     - A core reset in mid-traffic leaves gated queue pointers unreset, so
       stale entries return and the top's credits exceed the queue depth.
     - serious
     - Every clock gate opens while its domain's reset is asserted.
     - bench run ``test=core_reset``
   * - R4
     - The swizzle mode is changed while a slot is allocated and written under
       the old mode, and its reads then use the new mode and return wrong data.
     - serious
     - The mode is copied into the slot's descriptor and base-table entries at
       allocation.
     - bench run ``test=swizzle``
   * - R5
     - A core reset alone clears the acknowledge after the register side has
       seen it, and the register side samples changing read data.
     - serious
     - The crossing's address and data registers have no reset, and the
       register side captures the read data once. The interface
       specification states the outcome of an access in flight.
     - bench runs ``test=core_reset`` and ``test=reg_reset``
   * - R6
     - At the east-end cut, 2,192 return bits and 320 request bits need 115 um
       of M4 and M6 at 60% of the tracks. A 100 um spine is too narrow.
     - serious
     - Spine of about 130 um, die about 744 by 372 um, to be confirmed by a
       global route of the top.
     - top global-route run, spine congestion map
   * - R7
     - The unit list gives the bank about 8,000 cells and the top 25,000 to
       30,000, against 21,000 and 17,000 in the estimates. A 122 um bank would
       start at 47% utilization.
     - serious
     - Bank of about 115 um, both planned sizes corrected from the first
       synthesis with ``QUEUE_DEPTH`` set within its range.
     - first synthesis of both levels
   * - R8
     - The far bank's clock pin is about 870 um of trunk from the southwest
       corner. With RVT clock buffers and SRAM clock pins at the far edge of
       the bank, the far registers reach about 640 ps against 595 ps.
     - serious
     - At most 340 ps to each bank's clock pin and 200 ps inside it, LVT
       clock cells and flops, SRAMs flipped so that their clock pins face the
       pin edge.
     - ``make clock-tree`` and ``make clock-tree-tcb_bank`` (runs 7, 8
       and 11); not met in the first full pass, listed in the pending list
   * - R9
     - With back-to-back reads of one SRAM by two ports, a crossbar select
       registered only with the address already belongs to the second read
       when the first read's data leaves the SRAM.
     - minor
     - Select, tag and valid are registered again at the edge where the SRAM
       captures its address.
     - bench run ``test=patches``
   * - R10
     - A beat with ``hs_cp`` = 4 for a 4-control-point patch lands in the next
       chunk, which belongs to another patch.
     - minor
     - The row offset is masked to the patch's order, and out-of-range beats
       are dropped with an error bit.
     - bench run ``test=patches``
   * - R11
     - The descriptor SRAM is busy with hull lookups during a long burst, so a
       freed slot cannot be reallocated in the next cycle.
     - minor
     - An allocation write takes the SRAM first, and ``hs_ready`` is low for
       that cycle.
     - bench run ``test=burst``
   * - R12
     - One scan input and output at the top cannot carry one chain per clock
       domain.
     - minor
     - ``scan_in`` and ``scan_out`` are buses, with at least one chain per
       clock domain per level and the banks' chains on their own bits.
     - scan shift simulation through every chain (``make check-scan-tcb``
       and ``check-scan-tcb_bank``), passed on run 24's final databases
   * - R13
     - A culled patch in slot 9 is closed by an empty launch while two of its
       hull beats are still arriving. The slot frees at once and goes to the
       next patch, and the late beats land in that patch's chunks.
     - serious
     - Interface rule that a slot is closed only after its last hull beat and
       patch-constant write are accepted. A beat accepted by then reads its
       descriptor three edges before a reallocation can write it.
     - bench run ``test=close_order`` and a protocol assertion in the
       testbench
   * - R14
     - ``reg_req`` stays high while the register domain is reset. The request
       and acknowledge are cleared, so ``take`` reloads the address and data
       registers in every cycle while the core side may be starting an access
       from them.
     - serious
     - The crossing's data registers are plain enable registers, and each load
       enable is inactive in the reset of its own domain. ``take`` is now
       gated by the register reset.
     - bench runs ``test=reg_reset`` and ``test=core_reset``, and a testbench
       check that ``reg_rdata`` is stable while ``reg_ack`` is high
   * - R15
     - Slot 2 has 255 waves outstanding and one more is launched. The launch
       is dropped with only an error bit, the count is one short, and the slot
       frees while a wave still reads it.
     - serious
     - The launch waits with ``wave_launch_ready`` low until a retire of its
       slot is applied with it. Error bit 5 is now reserved.
     - bench run ``test=wave_full``
   * - R16
     - The top's 62,000 logic cells are packed into a 100 um strip west of
       the bank group and into the spine, with the far west kept empty. One
       50 by 62 um tile holds 1,003 scan flops and about 35,000 cell pins,
       and the router leaves 7,000 to 9,000 violations there after six hours.
     - serious
     - Every top unit gets a placement region of its own over the whole west
       part, beside the interface that it serves, sized from its cells at the
       density derived in the specification.
     - the placed top with its regions drawn and the global-route congestion
       map (``runs/``), a window route of the densest tiles, then the whole
       top's route
   * - R17
     - Every bit of the 128-entry east base table drives four one-hot AND-OR
       read trees, and each of the 384 per-slot clock gates drives 8 to 17
       registers spread over about 100 by 95 um. AO221 and AO32 inputs, scan
       flop pins and the gated clock trees crowd the same tiles beyond the
       router's pin access.
     - serious
     - Each request path reads its own copy of the east table, placed with
       it, and the top is mapped without the AO32, AO33, AO221 and AO222
       families. The RTL change after freeze is recorded in ``runs/`` with
       the routing reports as its reason.
     - window routes (``make route-clip-tcb``) and global routes before and
       after, then the whole top's route
   * - R18
     - The NE bank's clock pin is 934 um from the clock port, 683 um of it
       east-west. A plain LVT trunk takes about 370 ps and the bank 214 ps
       inside, 613 ps with the late derate against 595 ps. The first pass
       measured 548 to 560 ps at the bank pins and 842 ps at the latest sink.
     - serious
     - At most 340 ps to each bank's clock pin on an M6 and M7 trunk with a
       wide and spaced rule, and at most 200 ps inside the bank with the SRAM
       clock pins on the earliest branch. The bank's views are written
       without a driving cell on the clock port.
     - the flat clock check on the extracted hierarchy (``make clock-tree``)
       and the bank's own tree report
   * - R19
     - A retire for slot 70 reaches the per-slot counters through the pin, a
       decode and the wire to about 1,280 registers behind 128 clock gates,
       within 470 ps of the 500 ps budget. The path missed setup by 103 ps,
       and the gated registers cannot all be held near the mean clock
       arrival that the port budgets count from.
     - serious
     - The wave and allocation ports are captured in ungated registers beside
       their pins. Transfers reach the counters one cycle later, as the
       interface specification states, and the count update and zero test
       still complete in one cycle.
     - bench runs ``test=waves`` and ``test=wave_full``, and sign-off's slack
       and clocks checks
   * - R20
     - The locked planned sizes (34,000 cells for the top, 42,000 for the
       bank) do not follow the first synthesis: the top synthesizes to 62,257
       logic cells and fails the size check, the bank to 8,332.
     - serious
     - The planned sizes are twice the measured counts, 126,000 and 17,000.
       Nothing is padded or cut.
     - sign-off's size check at both levels
   * - R21
     - The per-layer C fit, made on the bank's dense M4 to M6 routing, is 10%
       to 21% off on the top's longer and sparser wires on M4 to M7, which
       would put a trunk sized from it 5% to 10% off in delay.
     - minor
     - One set-up serves both levels, and the fit is checked on both routed
       levels before the trunk is sized from it.
     - the R and C check at both levels (``make check-rc-tcb_bank`` and
       ``make check-rc-tcb``)
