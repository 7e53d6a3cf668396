Four-state reset check of the final netlist
===========================================

The four-state reset check had run on the RTL and on the synthesized netlist,
where ``scan_out`` is tied to 0. Run on the base's final netlist for the
first time (commit 6bd708d, ``make reset-state-final``), it failed::

    84.180 ns: scan_out is unknown
    ...
    403 core cycles and 332 output cycles checked, 403 unknown samples
    RESET STATE FAIL

After scan insertion each ``scan_out`` is the output of its chain's last
flop, and chains are stitched by location. Chain 6 ends on
``u_output.storage[278]``, a FIFO word without a reset. The check reports the
8-bit port as a whole, so which other bits were unknown was not recorded. In
functional operation the RTL drives ``scan_out`` to 0.

The stitcher now drives each ``scan_out`` through an ``sg13g2_and2_1`` of
the chain's last flop and ``scan_mode`` (commit e7adf63). ``scan_out`` is
then 0 in functional operation, as in the RTL, and passes the chain in shift
and capture, where ``scan_mode`` is 1. The chain tracer of the scan shift
check follows such a gate when its other input comes from ``scan_mode``.

.. list-table::
   :header-rows: 1

   * - check on the final netlist
     - before (6bd708d)
     - after (e7adf63)
   * - reset state, unknown samples of control outputs
     - 403 (``scan_out``)
     - 0
   * - scan shift, eight chains
     - pass
     - pass (chains 662, 662, 662, 662, 662, 662, 663 and 58 flops)
   * - setup and hold slack (flow's final report)
     - +1.426, +0.140 ns
     - +1.357, +0.140 ns

The same check passes on the ECO revision's final netlist, whose chains
are 662, 660, 661, 662, 662, 662, 663 and 58 flops long after the ECO
removed three registers.
