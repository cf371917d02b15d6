.. ==========================================================================
.. 53_axi_reset.rst  AXI transfers withdrawn by axi_rst_n, and late responses
.. ==========================================================================

=====================================================================
Run 53: AXI slave under a master reset by ``axi_rst_n``
=====================================================================

1 Fault
=======

The slave sees ``axi_rst_n`` only through its synchronizer, so its registers
are cleared at the third or fourth ``axi_clk`` edge after the pin falls. It
took its registered ready alone as the handshake, so with ready high and the
valids dropped by a master in reset, the next edge wrote what the master
drove then. A response set in the edges before the clear was still offered
at the first edge of a master that left a reset of two periods.

2 Mend and tests
================

Commit 7092feb qualifies the handshake and the capture with the valids, in
the slaves of releases 1.0, 1.1 and 1.2 (which 1.3 and 2.0 use), and states
a least pulse of four ``axi_clk`` periods for ``axi_rst_n`` (*masirah_bpd
Interface Specification*, section 6). Commit a919437 adds to ``+test=axi_reset``
a write whose valids drop with the reset after ready rose, with other
address and data on the bus, and a write and a read cut by a pulse of four
periods, with a monitor for BVALID and RVALID at the master's first edge out
of reset.

On commit ad5c6f1 with the new bench, in every release's description:

.. code-block:: text

   ERROR at 33352.0 ns, cycle 33351: STATE_FACTOR after a write dropped by axi_rst_n before its handshake: read of 0014 answered 00/0000d3e8, expected 00/00018eb8

and, with the pulse set to two periods:

.. code-block:: text

   ERROR at 33366.0 ns, cycle 33365: BVALID 1 RVALID 0 at the master's first axi_clk edge after axi_rst_n
   ERROR at 33462.0 ns, cycle 33461: BVALID 0 RVALID 1 at the master's first axi_clk edge after axi_rst_n

On the mend every run of releases 1.0, 1.1, 1.2, 1.3 and 2.0 passed in both
simulators. In simulation the response is withdrawn at the third edge after
the fall, and the fourth is allowed for a fall sampled an edge late. A write
cut just after its handshake took effect, which section 6 allows.
