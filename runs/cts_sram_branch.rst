Clock tree depth and the SRAM branch
====================================

The clock tree stage was first run on the placed database at a window
width of 7 (commit 931b38f, with ``flow/cts.tcl`` not yet committed), with
the SRAM clock pins taken off ``clk_core`` so that the builder saw only
registers and clock gates. The cluster size was 8, for Liberty's fanout
limit, and the root got a buffer distance of 200 um. The tree came out 22
levels deep::

    [INFO CTS-0017]     Max level of the clock tree: 22.
    [INFO CTS-0901]  Latency 3007.1 - 3097.3 ps, skew 90.3 ps, largest slew at a register 91.8 ps

A distance of 200 um across a core of about 2.1 x 1.4 mm puts a chain of
ten repeaters on every trunk from the south clock pin. The same tree with a
distance of 500 um and with none were built next. Without a distance the
builder buffered its long wires on its own and the tree had 9 levels, so
the stage sets none.

.. list-table::
   :header-rows: 1

   * - root buffer distance
     - levels
     - clock buffers
     - latency (ps)
     - register skew (ps)
     - setup after the tree (ns)
   * - 200 um
     - 22
     - 1,833
     - 3,007 to 3,097
     - 90
     - +0.14
   * - 500 um
     - 10
     - 1,469
     - 1,744 to 1,834
     - 90
     - +0.22
   * - none
     - 9
     - 1,406
     - 1,543 to 1,650
     - 107
     - +0.22

The SRAMs then got a tree of their own, from a buffer beside the clock pin
that drives only their 11 clock pins. Built from buffers of all three
sizes it reached them 0.61 ns ahead of the register mean at the slow corner
and 0.26 ns at the fast one, and 60 ps apart. With ``sg13g2_buf_16`` alone
the lead grew to 0.67 and 0.27 ns and the SRAMs lay within 7 ps of each
other. A root distance of 1,000 um on that tree gave 0.61 ns, and the
``sg13g2_buf_8`` and ``sg13g2_buf_16`` pair 0.56 ns, so the SRAM tree uses
``sg13g2_buf_16`` alone.

The plan asks for about 0.8 ns at the slow corner and 0.35 ns at the fast
one. The farthest SRAM clock pin lies about 1.9 mm from the clock pin, and
the buffered wire to it alone takes most of the 0.8 ns, so the lead is
stated as built. On the routed and extracted layout at a width of 5
(commit 8d1f02f) it is:

.. list-table::
   :header-rows: 1

   * - corner
     - register mean (ns)
     - register skew (ns)
     - SRAM clock pins (ns)
     - lead of the SRAMs (ns)
     - worst hold at SRAM inputs (ns)
   * - slow
     - 1.391
     - 0.172
     - 0.815 to 0.918
     - 0.551
     - +0.251
   * - fast
     - 0.607
     - 0.081
     - 0.372 to 0.435
     - 0.225
     - +0.081

At the width of 5 the register tree has 1,289 buffers in 8 levels, the
``clk_out`` tree 13 in 3 and the SRAM tree 20 in 4. Hold repair at a margin
of 0.1 ns added 136 delay buffers after the tree and 91 on the global
routes, and hold into the SRAMs then held at both corners through routing.
Setup is not bound by the SRAM read paths.
