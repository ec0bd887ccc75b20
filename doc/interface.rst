Interface
=========

The TCB has seven interfaces on ``core_clk`` and one on ``reg_clk``. Every
signal is sampled or launched on the rising edge of its clock. A transfer on a
valid/ready interface happens at a rising edge where both are high. A valid may
fall again before its transfer, and nothing is then taken. All timing below is
counted in ``core_clk`` edges from the edge that accepts a transfer (edge 0),
unless stated otherwise.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Signal
     - Dir
     - Description
   * - ``core_clk``
     - in
     - 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - core domain reset, active low, asserted asynchronously
   * - ``reg_clk``
     - in
     - 200 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - register domain reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - scan shift enable; opens every clock gate
   * - ``test_mode``
     - in
     - held high during scan test; both resets then bypass their synchronizers
   * - ``scan_in[11:0]``
     - in
     - chain inputs: 0 to 2 top ``core_clk`` chains, 3 the ``reg_clk`` chain,
       ``4+2b`` and ``5+2b`` the two chains of bank ``b``
   * - ``scan_out[11:0]``
     - out
     - chain outputs, numbered as ``scan_in``

Each reset is synchronized in its own domain and must be held asserted for at
least 16 cycles of ``reg_clk`` (the slower clock) with both clocks running. The
internal reset of a domain ends two or three cycles of its clock after the
port is released. ``test_mode`` and ``scan_en`` are held low in functional
operation.

Core reset alone
~~~~~~~~~~~~~~~~

While the core domain is in reset, ``hs_ready``, ``dom{d}_req_ready``,
``alloc_req_ready``, ``wave_launch_ready``, ``wave_retire_ready``,
``pc_wr_ready`` and ``pc_rd_ready`` are low, and ``dom{d}_ret_valid``,
``alloc_rsp_valid`` and ``pc_rsp_valid`` are low. Every transfer in flight is
discarded, a waiting wave launch included, so no read returns and no
allocation responds after the reset. After the reset every slot is free, every
chunk is free, every wave count and closed flag is clear, the error bits are
clear, the slot limit is 128 and the swizzle mode is 0. The contents of the
attribute, descriptor and patch-constant SRAMs are not changed by a reset and
must be treated as unknown. All the readies rise together, two to four cycles
after ``core_rst_n`` is released, and a transfer in that first cycle is
accepted normally.

A register access in flight across a core reset is completed after the core
reset ends, as described under `Register port`_.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

While the register domain is in reset, no request is taken, and ``reg_ack`` is
low from the first ``reg_clk`` edge after ``reg_rst_n`` is asserted. A register
write in flight when ``reg_rst_n`` is asserted is either applied or not; a read
in flight is abandoned. The requester must drop ``reg_req`` during the reset
and start again afterwards. The core domain is not affected: its registers keep
their values.

Hull write port
---------------

Hull-shader output arrives one beat at a time. A beat carries four attributes
(``4*hs_group`` to ``4*hs_group+3``) of one control point.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Signal
     - Dir
     - Description
   * - ``hs_valid``
     - in
     - beat valid
   * - ``hs_ready``
     - out
     - beat accepted when high with ``hs_valid``
   * - ``hs_slot[6:0]``
     - in
     - slot of the patch
   * - ``hs_cp[4:0]``
     - in
     - control point
   * - ``hs_group[2:0]``
     - in
     - attribute group of four
   * - ``hs_mask[3:0]``
     - in
     - bit ``k`` writes attribute ``4*hs_group+k``; cleared bits leave the word
       unchanged
   * - ``hs_data[511:0]``
     - in
     - attribute ``4*hs_group+k`` in bits ``128k+127:128k``

``hs_ready`` is low during a core reset. Because the descriptor SRAM serves one
access per cycle, no beat is accepted at edge ``C + 1`` of an allocation
committed at edge ``C``, nor at one edge while a descriptor register read is
carried out. ``hs_ready`` is otherwise high, so a burst of beats flows at one
beat per cycle. A beat, a domain read, a wave launch or a patch-constant access
may be sent for a slot from the cycle in which its ``alloc_rsp_valid`` is seen.
A beat must be accepted no later than the launch that closes the slot
(`Closing a slot`_).

A beat is dropped, and error bit 0 is set, when ``hs_cp`` is not below the
patch's control-point count or ``hs_group`` is not below the patch's stride
divided by 4. Beats for a slot that is not allocated are not checked and write
into the chunk run that the slot last held. Reads of such a slot read the chunk
run that it last held, with that run's range check (unknown before its first
allocation), and every enabled lane returns one word.

Read-after-write order
~~~~~~~~~~~~~~~~~~~~~~

A read accepted on a domain port at least one cycle after a beat was accepted
returns the beat's data for every word that the beat wrote. A read accepted in
the same cycle as the beat, or earlier, may return the old or the new data.
Two beats that write one word are applied in the order accepted.

Domain request and return ports
-------------------------------

There are four ports, ``d`` = 0 to 3. A request reads up to four words of one
patch, one per lane.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - Dir
     - Description
   * - ``dom{d}_req_valid``
     - in
     - request valid
   * - ``dom{d}_req_ready``
     - out
     - request accepted when high with valid
   * - ``dom{d}_req_lanes[3:0]``
     - in
     - lane enables; a request with no lane enabled is accepted and returns
       nothing
   * - ``dom{d}_req_slot[6:0]``
     - in
     - slot of the patch
   * - ``dom{d}_req_tag[5:0]``
     - in
     - tag returned with every lane
   * - ``dom{d}_req_cp[19:0]``
     - in
     - control point of lane ``l`` in bits ``5l+4:5l``
   * - ``dom{d}_req_attr[19:0]``
     - in
     - attribute of lane ``l`` in bits ``5l+4:5l``
   * - ``dom{d}_ret_valid[3:0]``
     - out
     - return lane ``q`` valid
   * - ``dom{d}_ret_data[511:0]``
     - out
     - return lane ``q`` word in bits ``128q+127:128q``
   * - ``dom{d}_ret_tag[31:0]``
     - out
     - return lane ``q`` tag in bits ``8q+7:8q``: ``{req_tag[5:0], source lane[1:0]}``

The return has no ready and must always be taken. While a lane's valid is
low, its data and tag hold the values of its last return (unknown before the
first one after a core reset). Return lane ``q`` carries words held in bank
``q``, so the lane on which a word returns depends on the address and the
swizzle, and the source lane in the tag identifies the request lane. Every
enabled lane of an accepted request returns exactly one word, also when its
address is outside the patch.

A request whose enabled lanes address four different banks, with queue credits
available, is sent to the banks in one cycle and ``dom{d}_req_ready`` stays
high, so each port takes one request per cycle. Lanes that meet in one bank, or
find no credit, are sent in later cycles, one a cycle per bank. The request
then holds the port's pipeline until the edge that sends its last lane. During
the hold the port accepts one more request, and ``dom{d}_req_ready`` is low from
the edge that accepts it until the edge that sends the last lane.

Without conflicts the word returns exactly 9 cycles after the request is
accepted: the return port register is loaded at edge 9. A conflict in a bank
(two ports, or a hull write, on one sub-bank in one cycle) delays a lane by
whole cycles. Each sub-bank serves one word a cycle, and a hull write to it
goes first. The reads that wait for a sub-bank are served in round-robin order
of the ports. Once the oldest of a port's words waiting in a bank is ready for
its sub-bank, no other port is served by that sub-bank twice before it. The
pipelines outside the queues hold at most 22 of one port's words for one
sub-bank. So while two or more ports each have more than 22 words for one
sub-bank accepted and not returned, and none for another sub-bank of that bank,
that sub-bank's words return to those ports in turn, in port order. Words of one
port that return on one lane keep the order of their requests. Words of one
request can return in different cycles.

Addressing
~~~~~~~~~~

A patch with ``C`` control points and ``A`` attributes has stride
``S = 4 * ceil(A / 4)``. Attribute ``a`` of control point ``c`` is word
``i = c * S + a``. The patch owns a run of ``2^k`` chunks at base chunk ``B``
(a multiple of ``2^k``), where ``k`` is the smallest order with
``16 * 2^k >= C * S``. Word ``i`` lies in chunk row ``B + (i[9:4] & (2^k - 1))``
at position ``w = i[3:0]``. A read lane with ``i[9:4] >= 2^k`` sets error bit 1
and reads the masked row. Words at ``a >= A`` within the stride, or at
``c >= C`` inside the run, are read without error and hold whatever was written
there.

Position ``w`` is placed in bank ``q`` and sub-bank ``s`` by the swizzle mode
``m`` that the slot was allocated with, where ``r`` is the chunk row:

.. list-table::
   :header-rows: 1

   * - Mode
     - Bank ``q``
     - Sub-bank ``s``
   * - 0
     - ``w[1:0]``
     - ``w[3:2]``
   * - 1
     - ``w[1:0] ^ w[3:2]``
     - ``w[3:2]``
   * - 2
     - ``w[1:0] ^ w[3:2] ^ r[1:0]``
     - ``w[3:2] ^ r[3:2]``
   * - 3
     - ``w[1:0] ^ w[3:2] ^ r[1:0] ^ slot[1:0]``
     - ``w[3:2] ^ r[3:2] ^ slot[3:2]``

Each mode is a one-to-one map of ``w`` for a given row and slot, and the four
words of one hull beat always land in four different banks. The mode only
changes placement and bank conflicts, never the data returned.

Allocation port
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - Dir
     - Description
   * - ``alloc_req_valid``
     - in
     - allocation request
   * - ``alloc_req_ready``
     - out
     - request accepted when high with valid
   * - ``alloc_req_cps[4:0]``
     - in
     - control-point count minus one
   * - ``alloc_req_attrs[4:0]``
     - in
     - attribute count minus one
   * - ``alloc_rsp_valid``
     - out
     - one-cycle pulse, allocation done
   * - ``alloc_rsp_slot[6:0]``
     - out
     - allocated slot, valid with ``alloc_rsp_valid``

The allocator holds one request at a time. ``alloc_req_ready`` is high when it
holds none, and falls at the edge that accepts a request. The request's
count fields are captured at that edge in a port register beside the pins,
which adds one cycle to the allocator's earlier timing. A request
accepted at edge ``A`` is committed at the first edge ``C >= A + 3`` at which a
slot and a chunk run are free in the state left by edge ``C - 1``. The commit
marks the slot allocated with count 0 and closed clear, takes the chunks, and
copies the current swizzle mode into the slot. ``alloc_rsp_valid`` and
``alloc_rsp_slot`` are loaded at edge ``C + 1`` and ``alloc_rsp_valid`` is high
for that one cycle. ``alloc_req_ready`` rises at the same edge.

The slot is the lowest-numbered free slot below the slot limit. The chunk run
is the lowest-addressed free aligned run of ``2^k`` chunks. A request that
cannot be served waits, with ``alloc_req_ready`` low, until frees make room.

Wave launch and retire ports
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - Dir
     - Description
   * - ``wave_launch_valid``
     - in
     - a domain wave is launched for a slot
   * - ``wave_launch_ready``
     - out
     - low during a core reset, and while a launch waits because its slot's
       count is at 255
   * - ``wave_launch_slot[6:0]``
     - in
     - slot
   * - ``wave_launch_last``
     - in
     - this is the patch's last wave; closes the slot
   * - ``wave_launch_empty``
     - in
     - no wave is launched, the slot is only closed (a culled patch or an
       empty close)
   * - ``wave_retire_valid``
     - in
     - a wave of a slot has finished reading
   * - ``wave_retire_ready``
     - out
     - high except during a core reset
   * - ``wave_retire_slot[6:0]``
     - in
     - slot

Every input of the wave ports is captured at each edge in a port register
beside its pin, so a transfer reaches the counters one cycle after it is
accepted. A launch and a retire accepted at edge ``T`` are applied at edge
``T + 2``, except for a launch that waits as described below. The count
update and the zero test of the applied transfers complete in that one
cycle, so a slot freed at edge ``T + 2`` can be reallocated at the next
edge. For a slot with count
``n``, the next count is ``n + L - R``, where ``L`` is 1 for an applied launch
without ``wave_launch_empty`` that has not taken a retire while held (`Launch
at count 255`_) and ``R`` is 1 for an applied retire. A launch
with ``wave_launch_last`` or ``wave_launch_empty`` sets the closed flag. The
slot is freed at the first edge at which three things hold together: it is
allocated, its next closed flag is set and its next count is 0. A launch and a retire of one slot applied at one edge are
both applied. Its chunks return to the free map one edge later. Launches are
applied in the order in which they are accepted. ``wave_retire_ready`` does not
depend on launches.

The following are ignored and set an error bit:

.. list-table::
   :header-rows: 1

   * - Case
     - Error bit
   * - retire when ``n + L`` is 0
     - 2
   * - retire of a slot that is not allocated
     - 3
   * - launch of a slot that is not allocated
     - 4

A slot freed at edge ``F`` can be committed to a waiting allocation at edge
``F + 1``. A launch or retire applied at the edge at which its slot is
committed sees the slot as not allocated.

Launch at count 255
~~~~~~~~~~~~~~~~~~~

A launch without ``wave_launch_empty`` that is accepted at edge ``T`` for an
allocated slot whose count in the state left by edge ``T + 1`` is 255 waits,
unless a retire of the same slot was also accepted at edge ``T``. In that
case both are applied at ``T + 2`` and the count stays 255. A waiting launch
is applied at edge ``R + 2``, where ``R`` is the first edge after ``T`` that
accepts a retire of its slot, and the count again stays 255.
``wave_launch_ready`` falls at edge ``T + 2`` and rises at edge ``R + 2``.

Every launch accepted at edge ``T + 1`` or ``T + 2``, while
``wave_launch_ready`` was still high, is held behind the waiting one, in
order. This includes a launch with ``wave_launch_empty`` and a launch of a
slot that is not allocated. The held launches are treated as launches accepted
at edges ``R + 1`` and ``R + 2``: they are applied at ``R + 3`` and ``R + 4``,
or wait in their turn. ``wave_launch_empty`` only keeps a launch from waiting
at count 255 itself, not from being held, and a held launch of a slot that is
not allocated when it is applied is ignored as listed above.

Retires are not held, so the wave of a held launch can be retired before the
launch is applied. A retire that finds its slot allocated with ``n + L`` at 0
is taken by a held launch of that slot that was accepted no later than the
retire, is applied after it, has no ``wave_launch_empty`` and has not yet
taken a retire. Where two held launches qualify, the older takes it. Such a
retire sets no error bit and leaves the count at 0. The launch that took it
adds no wave when it is applied, so it never waits, and with
``wave_launch_last`` it still closes the slot.

Closing a slot
~~~~~~~~~~~~~~

A slot may be closed (a launch with ``wave_launch_last`` or
``wave_launch_empty``) only after every hull beat and every patch-constant
write of that slot has been accepted. A beat or write accepted at the same edge
as the closing launch counts as accepted before it. A hull beat or
patch-constant write accepted later, for a slot that is closed or free, breaks
this rule and may overwrite the data of another patch that has since been given
the slot or its chunks.

Patch-constant port
-------------------

Each slot has 512 bits of patch constants (tessellation factors and
constants), accessed as two 256-bit halves.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - Dir
     - Description
   * - ``pc_wr_valid``, ``pc_wr_ready``
     - in, out
     - write channel handshake
   * - ``pc_wr_slot[6:0]``, ``pc_wr_half``
     - in
     - slot and half
   * - ``pc_wr_data[255:0]``
     - in
     - data
   * - ``pc_rd_valid``, ``pc_rd_ready``
     - in, out
     - read channel handshake
   * - ``pc_rd_slot[6:0]``, ``pc_rd_half``
     - in
     - slot and half
   * - ``pc_rsp_valid``
     - out
     - read data valid, exactly 3 cycles after the read is accepted
   * - ``pc_rsp_data[255:0]``
     - out
     - read data, which holds the last response while ``pc_rsp_valid`` is low,
       and is unknown after a core reset until the next response

The two SRAMs serve one access per cycle, so exactly one of ``pc_wr_ready``
and ``pc_rd_ready`` is high in each cycle outside reset. Both are registered
from the valids of the cycle before: when only one channel was valid, that
channel gets the next cycle; when both were, the other channel gets it; when
neither was, the choice is unchanged. The write channel has it after reset. A
single busy channel therefore transfers in every cycle after its first, and
two busy channels alternate. A read accepted in a later cycle than a write of
the same slot and half returns the written data. The patch-constant store is
not tied to allocation, but its writes follow the rule for closing a slot
(`Closing a slot`_).

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while
``reg_ack`` is high after a read. The requester then drops ``reg_req``, and
``reg_ack`` falls. A new request may start once ``reg_ack`` is low.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Signal
     - Dir
     - Description
   * - ``reg_req``
     - in
     - request, level
   * - ``reg_ack``
     - out
     - acknowledge, level
   * - ``reg_write``
     - in
     - 1 write, 0 read
   * - ``reg_addr[7:0]``
     - in
     - register address
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_rdata[31:0]``
     - out
     - read data

The access is carried out in the core domain. A write takes effect before
``reg_ack`` rises. If the core domain is reset while a request is in flight
and before ``reg_ack`` rises, the access is carried out after the core reset
ends, against the reset values. If ``reg_ack`` had already risen, the read
data that it returned stays stable until ``reg_ack`` falls. A write
acknowledged before the reset is then carried out again after it if
``reg_req`` is still high when the core reset ends, and is otherwise undone by
the reset. A request completed before the core reset began is never carried
out again.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``SLOT_LIMIT``
     - RW
     - 128
     - [7:0] number of slots the allocator may use, 1 to 128; 0 reads back as
       written and allows none; values above 128 act as 128. Allocated slots
       at or above a lowered limit stay allocated.
   * - 0x01
     - ``SWIZZLE``
     - RW
     - 0
     - [1:0] swizzle mode for slots allocated from now on
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - [7:0] allocated slots, [16:8] free chunks, [24] the allocator holds a
       request, from its acceptance to its commit. [7:0] and [24] trail the
       allocator by two edges, and [16:8] counts a freed run's chunks one
       edge after they return and a commit's chunks two edges after it, so
       a read can show a free-chunk count that the allocator never had.
   * - 0x03
     - ``ERROR``
     - RW1C
     - 0
     - [4:0] sticky error bits as listed below; writing 1 clears a bit
   * - 0x04
     - ``SLOT_SELECT``
     - RW
     - 0
     - [6:0] slot read by ``WAVE_STATE`` and ``DESC_LO``/``DESC_HI``
   * - 0x05
     - ``WAVE_STATE``
     - RO
     - 0
     - [7:0] count, [8] closed, [9] allocated, of the selected slot; a freed
       slot reads count 0, closed 1 and allocated 0 until it is allocated again
   * - 0x06
     - ``DESC_LO``
     - RO
     - unknown
     - descriptor bits [31:0] of the selected slot
   * - 0x07
     - ``DESC_HI``
     - RO
     - unknown
     - descriptor bits [63:32] of the selected slot

Other addresses read 0 and ignore writes. Unused bits read 0.

The descriptor of a slot is written at allocation and holds: [4:0]
control-point count minus one, [9:5] attribute count minus one, [13:10] stride
divided by 4, [21:14] base chunk, [24:22] order, [26:25] swizzle mode, and 0
above. Until a slot's first allocation after power-up its descriptor is
unknown.

A write to ``SWIZZLE`` at the same edge as an allocation commit applies to the
following allocations. A write of 1 to an ``ERROR`` bit at the same edge as a
new error of that bit leaves it set.

Error bits
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Set by
   * - 0
     - hull beat outside its patch, dropped
   * - 1
     - read lane outside its patch's chunk run, masked
   * - 2
     - retire with nothing outstanding and no held launch of its slot to
       take it, ignored
   * - 3
     - retire of a free slot, ignored
   * - 4
     - launch of a free slot, ignored
   * - 5
     - reserved, reads 0

A hull beat sets bit 0 at edge 4. A read lane sets bit 1 at the edge that loads
its request's routing register, edge 3 unless the port is stalled. A launch or
retire sets its bit one edge after it is applied.
