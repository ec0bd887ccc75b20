Run 3: global route of the top and the spine
============================================

With the reset copies in place, the top was placed again and globally routed
once, to judge the spine's width (design review R6).

::

   worst slack max -368.58
   tns max -30611.74

Global routing ended with no overflow on any layer. The spine is 130 um high
(from y = 121.56 to 251.58 um) and runs from x = 503.18 um to the east edge.
The use of the tracks that cross the spine's east-end cut was:

.. list-table::
   :header-rows: 1

   * - Cut
     - Layer
     - Nets
     - Tracks
     - Use
   * - east end
     - M2
     - 1,268
     - 2,528
     - 50.2%
   * - east end
     - M4
     - 1,186
     - 2,031
     - 58.4%
   * - east end
     - M6
     - 234
     - 1,523
     - 15.4%

The busiest layer stays under the 60% of tracks that the plan allowed, so the
130 um spine stands. M6 is lightly used, which leaves room for the clock trunk
and the power straps.

The remaining violations were all in the request paths' base table read
(``u_request*.lookup_entry``, worst -355 ps) and the scan chain ends
(``scan_out[2]``, -368 ps). The table read was a 128-way multiplexer whose
seven select lines each fanned out to about 1,100 inputs through a serial
chain of fanout buffers (900 ps before the first multiplexer cell). The scan
chain ends carried a 500 ps outside budget in functional mode, although they
carry no data there and lie up to 900 um from the flops that they reach.
