Tessellation control buffer
===========================

The tessellation control buffer (TCB) stores the control points and patch
constants that the hull shaders of one geometry engine produce, and serves them
to four domain-wave launchers. The GPU has eight of them, one per geometry
engine. Each TCB holds up to 128 patches, 4,096 attribute words of 128 bits
(one FP32 vec4 each) and 512 bits of patch constants per patch. It is built on
ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The port-level behaviour is given in the interface specification
(:doc:`interface`). This document is the implementation plan: levels, units,
pipelines, floorplan, clocking and power, with the sizes and margins derived
from them.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Level
     - Instances
     - Contents
   * - ``tcb``
     - one
     - allocator, wave counters, descriptor table, base tables, hull write
       path, four request paths, return pipeline, patch-constant store,
       register block, reset synchronizers
   * - ``tcb_bank``
     - ``u_bank0`` to ``u_bank3``
     - four attribute SRAMs, four request queues, sub-bank arbitration, 4x4
       read crossbar

The bank is hardened once and placed four times. Bank ``q`` holds return lane
``q`` of every domain port. It is instantiated with no parameter override, so
its one sizing parameter, ``QUEUE_DEPTH``, is set in the package that both
levels read (``tcb_pkg``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - enters at the southwest corner
   * - ``reg_clk``
     - 5.0 ns
     - 10 ns
     - asynchronous to ``core_clk``

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Timing is
signed off at SS with 5% on-chip variation, and hold also at FF. The SRAM
views are typical-only and carry a 10% derate.

Each reset is asserted asynchronously at its port and released through a
reset synchronizer in its own domain. ASAP7 has no scan flop with an
asynchronous reset, so every other register uses a synchronous reset from the
synchronizer. Every clock gate opens while its domain is in reset, so gated
registers are reset too. In ``test_mode`` both resets bypass their
synchronizers and are controlled from the ports. The banks receive
``core_rst``, a registered copy of the top's core reset.

Storage and addressing
----------------------

The 16 sub-banks (four banks of four SRAMs) hold 4,096 words. A chunk is one
row across all 16 sub-banks, 16 words or 256 B, so there are 256 chunks. A
patch gets a naturally aligned run of ``2^k`` chunks (``k`` from 0 to 6), the
smallest that holds ``cp_count * stride`` words, where the stride is the
attribute count rounded up to a multiple of 4. The largest patch (32 control
points of 32 attributes) takes 64 chunks, so at most four such patches are
resident. Word addressing, the swizzle and the range rules are given in the
interface specification under Addressing.

The swizzle spreads the words of one chunk row across the banks and
sub-banks. The four words of one hull beat differ only in ``w[1:0]``, and every
mode maps them to four different banks, so every beat writes each bank exactly
once. The mode register can be written at any time. Its value is copied into
the slot's descriptor and base-table entries at allocation, so a change
applies only to patches allocated later.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Level
     - Function
   * - Allocator
     - top
     - 128-bit slot map limited by ``SLOT_LIMIT``, 256-bit chunk map, buddy
       search for the lowest free aligned run of each order
   * - Wave counters
     - top
     - per slot an 8-bit count of outstanding waves, a closed flag and an
       allocated flag; one launch and one retire per cycle, and a launch at
       count 255 waits
   * - Descriptor table
     - top
     - 128x64 SRAM, one entry per slot, read by the hull write path and the
       register block
   * - Base tables
     - top
     - flop copies of base, order, stride and mode: two copies of the east
       table, each read by a pair of request paths, and the west table for
       chunk release
   * - Hull write path
     - top
     - descriptor lookup, word address and swizzle for four words, one word to
       each bank per beat
   * - Request paths
     - top, one per port
     - base lookup, word address, swizzle, routing to the banks, credit
       counters
   * - Return pipeline
     - top
     - one register stage between the bank outputs and the return port
       registers
   * - Patch-constant store
     - top
     - two 256x128 SRAMs, 512 bits per slot in two 256-bit halves
   * - Register block
     - top
     - four-phase port on ``reg_clk``, handshake crossing to the core-domain
       registers
   * - Request queues
     - bank
     - one per domain port, ``QUEUE_DEPTH`` entries, a credit returned on each
       dequeue
   * - Sub-bank arbitration
     - bank
     - per SRAM, a write first, then round-robin among the queue heads
   * - Read crossbar
     - bank
     - 4x4, SRAM ``s`` to return output ``d``

The base tables are flops because four ports read them in every cycle. The
descriptor SRAM serves one access per cycle: an allocation write first, then a
register read, then the hull lookup. ``hs_ready`` is low in a cycle whose
lookup would collide, so a freed slot is reallocated in the next cycle even
during a long hull burst.

Every SRAM (``tcb_sram_256x128`` on ``fakeram_256x128``, ``tcb_sram_128x64`` on
``fakeram7_128x64``), clock gate (``tcb_clock_gate`` on the kit's integrated
clock gate) and synchronizer (``tcb_sync``, ``tcb_reset_sync``) sits behind a
wrapper. The kit's ``fakeram_256x128`` model ORs a write into the old word and
``fakeram7_128x64`` ships no model, so the project has its own simulation
models of both in ``sim/``.

Read pipeline
-------------

Latency is counted from the clock edge that accepts a request to the edge that
loads the return port register. Without a conflict it is exactly 9 cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 0
     - port input register, request accepted
     - east edge
   * - 1
     - east base table read
     - spine, east end
   * - 2
     - word index, row, swizzle, range check
     - spine, east end
   * - 3
     - routing register per bank, credit taken
     - spine
   * - 4
     - bank input register
     - bank pin edge
   * - 5
     - arbitration result in the SRAM input registers
     - beside each SRAM
   * - 6
     - SRAM captures its address
     - SRAM
   * - 7
     - sub-bank select, crossbar, bank output register
     - bank pin edge
   * - 8
     - return stage
     - spine
   * - 9
     - return port register
     - east edge

The crossbar select, tag and valid are registered with the SRAM address and
again at the edge where the SRAM captures it, so back-to-back reads of one
SRAM by different ports return to the right port. A credit taken at edge 3
comes back at edge 6 at the earliest, so four queue entries sustain one
request per cycle per queue and the peak rate holds at every allowed depth.
Depth above four only adds tolerance to bank conflicts.

A port's request stages (skid, input, base read and dispatch registers) take
four requests of up to four words before ``dom{d}_req_ready`` falls, and none
of these words has yet reached a bank's queue. Outside the queues, one port can
therefore have up to 22 words for one sub-bank: 16 in its request stages, one
each in the routing register and the bank input register, and four between
arbitration and the return port register. The order of returns from a
contended sub-bank, given in the interface specification under Domain request
and return ports, rests on this bound.

A bank's SRAM is enabled only in a cycle in which it takes a hull write or
serves a read of a domain port. An idle SRAM keeps its enable low.

Write pipeline
--------------

A hull beat accepted at edge 0 has its descriptor read at edge 1 and
registered at edge 2. The word index, range check and row are registered at
edge 3, the swizzle and the per-bank write routing at edge 4, the bank's write
input register at edge 5, the SRAM input register at edge 6, and the SRAM
writes at edge 7. A write never waits, because it has priority over reads at
the SRAM input register. A read accepted at edge 1 reaches the same SRAM input
register stage at edge 6, loses to the write and reads at edge 8, so every
read accepted after the beat's cycle sees the beat.

Wave counters
-------------

Every wave port input is captured at each edge in an ungated port register
beside its pin. The apply stage behind it holds each slot number decoded into
an 8-bit and a 16-bit one-hot field, and every slot updates its own count,
closed flag and allocated flag from these fields at the next edge, so no slot
multiplexer lies on the count path. A second copy of the 8-bit launch field
holds only launches that add a wave, which keeps ``wave_launch_empty`` and its
fanout of 128 off the count path. The port register adds one cycle, so a
transfer accepted at edge ``T`` is applied at ``T + 2``. The count update and
the zero test still complete in the one cycle after the apply stage, so a
freed slot is reallocated at the next edge as before.

A launch that adds a wave to a slot at count 255 is blocked unless a retire of
the same slot is applied with it. The block is the OR of one term per slot,
reduced in four groups of 32 within the cycle. While it is high the launch
fields of the apply stage hold their value, so the launch is tried again at
every edge and keeps its slot's clock gate open. ``wave_launch_ready`` is
registered from the block. The block is seen two edges after the launch was
accepted, so the launches accepted at the next two edges are still in
flight. They go, in order, into a two-entry holding queue in front of the
apply stage, which feeds the apply stage ahead of the port register. Once
the block clears, the queue drains one launch an edge while the ready is high
again, so it never needs a third entry. The retire side never waits.

The allocation port has an ungated port register too. ``alloc_req_ready``
falls at the edge that accepts a request, because it is registered from the
port's transfer as well as from the allocator's state, and the commit moves
from ``A + 2`` to ``A + 3``.

Slot reuse
----------

A slot can be freed and committed to a new patch while hull beats of its
previous patch are still in the write pipeline. The interface specification
requires every beat of a patch to be accepted no later than the launch that
closes its slot, and the slot is freed at the earliest at the edge that applies
that launch. With the slot freed at edge ``F``, the last beat is accepted at
``F - 1`` at the latest, and its descriptor is read by the SRAM at ``F``. The
earliest reallocation commits at ``F + 1``, the committed flag is set at that
edge, the descriptor write is registered at ``F + 2``, and the SRAM writes the
new descriptor at ``F + 3``. The last lookup of the old patch therefore reads
the descriptor three edges before a new descriptor can be written, and a new
write never overtakes it.

The chunks of the freed slot are returned to the free map at ``F + 1`` and can
be committed at ``F + 2``. A patch committed then gets its response at
``F + 3``, and its first beat is accepted at ``F + 4`` and written at
``F + 11``. The last beat of the old patch is written at ``F + 6`` at the
latest, so its data is overwritten in order.

The patch-constant store has no lookup. Each access addresses the SRAMs by slot
and half, and every access passes through one pipeline in the order accepted,
so a write accepted at edge ``P`` is written at ``P + 2`` before any later
access. A late patch-constant write of the old patch would still land on the
constants of the new one, which only the interface rule prevents.

Register crossing
-----------------

The register block takes a request on ``reg_clk`` into address, write-data and
write-flag registers that have no reset, and raises a level request that
crosses to ``core_clk`` through a two-flop synchronizer. The core side carries
out the access, loads a read-data register that has no reset, and raises a
level acknowledge that crosses back through another two-flop synchronizer. The
register side captures the read data once, when the synchronized acknowledge
rises, and answers the port from its own registers. A reset of either domain
therefore drops only the request or the acknowledge, and never changes data
that the other side is sampling. The interface specification states what an
access in flight returns when either domain is reset.

The data registers of the crossing are plain enable registers on the ungated
domain clock, because a clock gate opens in reset. Every load enable is also
held off while its own domain is in reset:

.. list-table::
   :header-rows: 1

   * - Registers
     - Domain
     - Load enable
   * - ``write``, ``address``, ``write_data``
     - ``reg_clk``
     - ``take``, gated by ``reg_rst``
   * - ``reg_rdata``
     - ``reg_clk``
     - ``complete``, gated by ``reg_rst``
   * - ``access_write``, ``access_address``, ``access_data``
     - ``core_clk``
     - ``start``, gated by the core reset
   * - ``read_data``
     - ``core_clk``
     - register read or descriptor return, gated by the core reset

Without the gate on ``take``, a ``reg_req`` held high during a register reset
would reload the address and data in every cycle, since ``request`` and
``reg_ack`` are cleared, while the core side could still be starting an access
from them.

Scan and clock gating
---------------------

Every register except those of the reset synchronizers is a scan flop. Chains
are built by script after placement, one clock domain per chain, and no chain
ends on a synchronizer's first stage. The top has three ``core_clk`` chains
and one ``reg_clk`` chain, and each bank has two chains of its own on separate
top-level ``scan_in`` and ``scan_out`` bits. Registers with an enable are
clock-gated through ``tcb_clock_gate``, and ``scan_en`` opens every gate in
shift.

Floorplan
---------

The top is a 2:1 rectangle that fills the slot left in the geometry engine. A
horizontal spine runs from the west end of the bank group to the east edge.
The north banks stand above the spine, placed R0 with their pin edge (south)
facing it, and the south banks stand below it, placed MX.

Every top unit is placed in a region of its own, beside the interface that
it serves. The south band, below the spine's height, holds from west to east
the register port at the southwest corner beside its pins and the clock
entry, the patch-constant store with its two SRAMs at the south edge, the
west base table, the wave counters and the allocator with the core side of
the register block. The wave counters stand between the west table, which
their selects read, and the allocator, which reads their allocated flags.
The descriptor SRAM stands above the allocator, between it and the hull
write path, which stands at the north edge next to the spine. The request
paths, the return stage and the two east table copies fill the spine and
run west into the middle of the west part as far as their cells need. The
rest of the west part carries the clock trunk, repeaters and filler.

A region is a fence during global placement only. Its area is the unit's
cell area, every register counted at the scan flop's area, times 1.15 for
the buffers that repair and the clock tree add, at a cell density of 15%.
The top maps to about 23 signal pins per um2 of cell area, so a region holds
about 4 pins per um2. The tile of the per-slot tables that the router could
not finish in the first full pass held 35,000 pins in 50 by 62 um, 11 pins
per um2. Once the units are spread, the fences are removed, so that repair
and clock buffers can be legalized beside their loads. The boxes stay in the
database for the floorplan check.

.. list-table:: Regions (run 20)
   :header-rows: 1

   * - Region
     - Units
     - Cell area
     - Box
   * - ``reg``
     - register port (``reg_clk`` side), reset synchronizers
     - 34 um2
     - 40 x 40 um, the minimum for the corner's pins
   * - ``pc``
     - patch-constant store and its two SRAMs
     - 330 um2
     - 75 x 118 um, the minimum for its 532 pins
   * - ``west``
     - west base table
     - 700 um2
     - 45 x 118 um
   * - ``wave``
     - wave counters
     - 2,121 um2
     - 137 x 118 um
   * - ``alloc``
     - allocator, descriptor table, core side of the register block
     - 920 um2
     - 60 x 118 um
   * - ``hull``
     - hull write path
     - 1,291 um2
     - 84 x 118 um
   * - ``spine``
     - four request paths, four return paths, two east table copies
     - 5,451 um2
     - 332 x 126 um, 242 um of it between the bank rows

.. list-table:: Port edges
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - hull write port
   * - east
     - domain request and return ports
   * - south
     - patch-constant, allocation and wave ports
   * - southwest corner
     - register port, clocks, resets and test ports

The bank is square, with its pins on the edge that faces the spine. Its four
SRAMs are flush with the opposite edge, in two facing pairs (R180 and MX), so
that each pair's pin columns face a shared channel that holds their input
registers and hold buffers. The flip places each SRAM's clock, address and
control pins at the end nearest the pin edge. Queues, arbitration, crossbar
and port registers fill the band between the SRAMs and the pin edge.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only.

Sizes
-----

The sizes below are derived from the first synthesis of each level and from
a global route of the top (runs 1 to 4 in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Value
     - Derivation
   * - ``QUEUE_DEPTH``
     - 12
     - the depth in the allowed range (4 to 12) that brings the bank nearest
       its planned size
   * - Bank cells
     - 8,336
     - synthesis at depth 12, including 1,948 flops, 53 clock gates and 4
       SRAMs; 7,472 at depth 8
   * - Top cells
     - 70,328
     - synthesis with the banks as macros and without the AO32, AO33, AO221
       and AO222 families (run 20), 17,390 flops; 62,257 before the port
       registers and the second east table copy (run 19)
   * - Bank side P
     - 115.56 um
     - 6,893 um2 of cells (counted as scan flops) and SRAMs over a
       113.40 x 114.48 um core at 53.1%, on odd multiples of 1.08 um
   * - Spine S
     - 130 um
     - at most 58.4% of the M4 tracks used at the spine's east end after global
       routing, under the 60% that the plan allows
   * - Margins and channel
     - 6 um
     - between the bank columns and to the die edges, within the 12 um limit
   * - Die
     - 746.28 x 373.14 um
     - height 2P + S + 2 x 6 um, rounded up to whole row pairs, width twice
       the height

The design is off the estimates of the requirements at both levels, in
opposite directions. The bank's units need about 2,000 flops, so the bank
synthesizes to 8,336 cells against about 21,000. The top's units need about
15,000 flops (the two base tables, the per-slot wave counters, the four
return pipelines of 2,048 data bits each and the hull write path), so the top
synthesizes to about 70,000 cells against about 17,000. The whole design,
about 104,000 cells with its four banks, is near the estimated total of
101,000. The planned sizes in the sign-off limits are twice the measured
counts, 126,000 for the top and 17,000 for the bank.

Clock
-----

``core_clk`` enters at the southwest corner. A buffered trunk runs north to
the spine's height, east through the middle of the west part and along the
spine to the channel between the bank columns, where one buffer a bank
drives each bank's clock pin from halfway. The banks' clock pins sit at the
middle of each pin edge. The top's own registers, clock gates and SRAMs are
grouped by 90 um tiles, and each tile's sinks hang on a tap at their
centroid, fed from the nearest trunk repeater. Delay chains ahead of the
earlier taps bring every tile to the latest branch's mean arrival, the
banks' registers included. Every register, including the banks' registers
and the SRAM clock pins, must see an insertion delay of at most 595 ps and a
skew of at most 100 ps. The budget is 340 ps from the clock port to each
bank's clock pin and 200 ps inside the bank, 567 ps with the 5% late derate.

.. list-table:: Clock budget
   :header-rows: 1

   * - Segment
     - Budget
     - Basis
   * - Port to the far (NE) bank's clock pin
     - 340 ps
     - 934 um, 683 um of it east-west
   * - Bank clock pin to latest sink
     - 200 ps
     - the bank's tree is the tool's LVT tree with its SRAMs on their
       neighbours' leaf, 210 to 218 ps across the routed hierarchy (run 20);
       an SLVT tree (run 20) and SRAMs joined one buffer higher (run 21) did
       not bring it under 200 ps
   * - Latest sink with the late derate
     - 567 ps
     - (340 + 200) x 1.05, under 595 ps

Repeated BUFx12f costs about 405 ps/mm on M6 and 380 ps/mm on M7 in LVT at
SS, so an LVT trunk on the default rule needs about 370 ps to the far bank.
The trunk's repeaters are therefore SLVT BUFx12f every 90 um, and its nets
take a rule of three times the minimum width and twice the spacing on M6
and M7 (the kit's deck bars widths that are even multiples of the minimum). The top's clock nets
above the leaves are routed on M6 and M7 only, east-west on M6 and
north-south on M7. The first full pass, with an LVT trunk off those layers,
measured 548 to 560 ps at the banks' pins (run 13).

Power
-----

The static drop limit of 2.5% per rail is shared between the levels, whose
drops add: 0.7% inside a bank and 1.8% at the top, with each SRAM counted at
4 mW. The banks carry their supply pins on M6. The top joins them from M7 and
is fed from M9.
