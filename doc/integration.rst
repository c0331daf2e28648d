Integration notes
=================

``flrx`` is delivered as a hard block with its GDS, LEF abstract, a Liberty
view for each corner, the routed netlist, SPEF for each corner and the
constraints of both modes (``make handoff`` writes them under
``build/flrx/views/``). Its ports and registers are specified in
:doc:`interface`.

Clocks
------

``core_clk``, ``cfg_clk``, ``smp_clk`` and ``rec_clk`` each enter on their own
pin and pass the block's own clock mux and root gate, so the chip drives them
straight from its clock generator, channelizer and recorder interface.
``cfg_clk`` must be ``core_clk`` divided by two with rising edges aligned,
because the block times the paths between the two domains as synchronous.
The other clocks may have any phase.

Each domain's insertion delay inside the block is at most 3.5 ns at ss, root
gate included, and the block's Liberty views carry it. A chip clock tree that
balances against the block uses the latency of those views.

Stopping a clock
----------------

A clock may be stopped only through its ``*_stop_req`` pin, and the chip may
stop the source clock only after ``*_stop_ack`` has risen. The request is
asynchronous and the clock is held within six of its cycles. The free-running
part of a domain keeps its port correct while the domain is held, so the
source clock must keep running until the acknowledge. ``smp_stop_req`` must
be raised before a front-end retune stops ``smp_clk`` at its source, so that
the first sample after the retune carries the gap flag.

Resets
------

Each domain's reset may be asserted at any time and for any length, and
resets of different domains need not be related. The block synchronizes the
release on its own. A reset asserted while a domain's clock is stopped takes
effect when the clock runs again, and the domain's port stays closed until
then.

Scan
----

``scan_mode`` and ``scan_en`` must be tied low in functional use.
``scan_mode`` is static: changing it while the clocks run can cut a pulse
short. The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` on
``scan_clk``. Their lengths are in the flow's chain report.

Physical
--------

The block's supply pins are its met5 straps (``VPWR`` and ``VGND``). Signals
and the block's own wiring stay on met1 to met4, and the north-east keep-out
of 250 x 200 um holds no cell and no met1 to met4 shape, so the front end's
trim fuse bank can sit there. Pins lie on the sides that their interfaces
face: samples on the west, AXI4-Stream on the east, AXI4-Lite, status, the
interrupt and the core clock and reset on the south, scan in the west half of
the north edge.

Static IR drop is limited to 3% of the supply for each rail over the whole
chip. Because the drops of the chip grid and of the block add, the chip grid
must stay within what the block leaves of that budget (see the sign-off
figures in the README).
