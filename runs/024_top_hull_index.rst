Run 24: the hull's word index placed with the hull
====================================================

Run 23's top missed setup by 230.7 ps at global route in the hull's word
index (``cp * stride4 + group``), whose multiplier its placement put in
the allocator's region beside the descriptor's output register. This run
places that register and ``hs_ready``, which feed only the hull and its
port, in the hull's region, and holds the inverter between each port
synchronizer's two flops beside them through global placement. The RTL
and the bank are run 23's (commit 68cd8a0); the flow is commit 14ba901.
The top was built from its placement to global route.

Placement
---------

The first placement moved only the registers. The inverter ahead of the
domain port synchronizer's second flop had joined the register region
by its neighbours' votes, 700 um from its flops:

.. code-block:: text

   u_domain_port_reset_sync.enable$_DFF_PN0_/D (DFFASRHQNx1_ASAP7_75t_L)  952.53 1129.17 -176.64 (VIOLATED)

A move after global placement found the inverter of only one copy,
since the placer's own buffering had already split the other three nets,
so the inverters are now held with their flops from before global
placement. The placement then read:

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ns)
     - Worst endpoint
   * - run 22
     - -72.2
     - -1.87
     - ``u_control.u_alloc.u_chunks.free_tree[504]``
   * - run 23
     - -309.2
     - -47.44
     - ``u_hull.address_row[4]``
   * - run 24
     - -148.4
     - -15.06
     - ``u_control.u_alloc.u_chunks.release_launch_order[1]``

The hull's index left the worst list. The allocator's chunk release, fed
by the wave counters' free decision, which the retire taken by a held
launch lengthens, comes first.

Tree stage and global route
---------------------------

The tree stage's design repair buffered 64 nets (136 buffers). Setup
repair started at -325.7 ps over 973 endpoints, the east tables' clock
gate enables first, and ended at -9.9 ps over 113 (end-point TNS -30.3
ps). Global route: 0 overflow (9.39% of the resources), 725 design-rule
buffers, setup repair from -16.8 ps over 183 endpoints to -14.8 ps over 82
(end-point TNS -125.3 ps), the descriptor's output register
``u_control.u_desc.desc_entry[19]`` first: its SRAM read now crosses to
the hull's region.
Hold repair added 866 buffers. The stage read, on the flow's constraints:

.. code-block:: text

   Design area 70798 um^2 26% utilization.
   worst slack max -14.84
   tns max -137.73
   worst slack min 10.00
   u_control.u_desc.desc_entry[19]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1285.29 1300.13  -14.84 (VIOLATED)
   g_east[1].u_east.g_slot[51].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1363.39 1377.76  -14.37 (VIOLATED)

The worst is a scan path into the descriptor's output register, which
the chains, stitched by location, now reach from the hull's region;
the east tables' clock gate enables follow, as in run 22.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold (ps)
   * - run 22 (RTL before the port mends)
     - 0
     - -4.45
     - -0.017
     - met
   * - run 23
     - 0
     - -230.7
     - -3.56
     - +8.8
   * - run 24
     - 0
     - -14.8
     - -0.138
     - +10.0

Detailed route
--------------

The whole top routed to its own end with no violation and no antenna
violation: 29,213 violations after iteration 0, then 3,848, 1,570, 8 and
0, in 56.2 minutes on 14 threads (peak 33.3 GB), 1,792,216 um of wire.

Not run on this top: the extraction and timing of the route, the net
renaming, ECO, ECO route and Vt-swap stages, sign-off, flat timing, the
clock check across the hierarchy, and the top's scan shift, SLVT share
and R and C check.
