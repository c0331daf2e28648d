Release 1.1
===========

Release 1.1 of Bearberry-FLRX is the layout of commit 2984720, rebuilt from
an empty build folder and signed off in run r09, and judged again with the
release bars in run r10 (``signoff run signoff/flrx.toml --release``). Both
runs gave SIGNOFF PASS. The routed DEF of r09 is identical to that of run
r08, in which the new layout was first signed off. The pending list is
empty. The RTL is that of release 1.0.

Changes from 1.0
----------------

Release 1.0 missed the insertion limit of ``scan_clk``. In ``shift`` every
register is clocked by ``scan_clk``, so its insertion counts from its own
port, and on the 1.0 layout it was 6.330 ns at ss against 3.5 ns. The feed
from the port on the north edge to the ``core_clk`` mux in the middle of the
south edge took 2.9 ns before the 3.2 ns ``core_clk`` tree. The figures check
now judges the insertion from the port (3.5 ns) and the spread over all
``scan_clk`` sinks (0.6 ns), and fails on the 1.0 layout.

* ``scan_clk`` enters beside ``core_clk`` in the middle of the south edge.
  Its port net drives the ``core_clk`` mux and one buffer, which starts one
  unrepeated feed on met3 and met4 to each of the other three muxes.
* The ``cfg``, ``smp`` and ``rec`` domains are delayed before their mux to
  within one delay cell of the latest ``core_clk`` register, at the clock
  stage and again on the extracted parasitics in the ``shift`` pass of the
  ECO.
* The core trunk clusters its sinks within the bands between the macro
  rows, with at most 708 sinks a cluster, and builds the leaf trees with each
  tap driver at the middle of its cluster. A cluster that straddled the lower
  macro row, or held more sinks, took a deeper tree.

The pin map changes: ``scan_clk`` is at x = 1436.35 um on the south edge,
and the pin placer moved the ``cfg`` and AXI4-Lite pins by up to 15 um and
gathered the ``scan_in`` pins at x = 100 to 107 um (see
:doc:`integration_pins`). The plan's pin table, the design review (LR1 to
LR8) and the integration notes follow.

The testbench adds ``stopreset8``, which stops, resets and restarts every
domain twice at the full load of eight channels and accounts for every packet
(:doc:`stop_reset_restart`). It found no fault in the RTL.

What is signed off
------------------

The block closes at 83.3 MHz on ``core_clk`` with a setup slack of
+1.143 ns at ss and a hold slack of +0.099 ns at ff (removal, with hold at
+0.100 ns), in both modes and at the three corners that the sign-off times.
The ``scan_clk`` insertion from its port is 3.299 ns at ss and its spread
0.400 ns. The ``core_clk`` insertion is 3.203 ns at ss, 0.297 ns inside the
limit, the skew of every domain is within 0.6 ns in both modes, and the core
reset releases in 7.886 ns against 12 ns. The outline is 2892.48 x 2233.12 um
(6.459e6 um2), with the keep-out free below met5. The static IR drop is
0.109% at worst (estimate). The hand-off views are built by ``make handoff``
and described in :doc:`integration`.

Open items
----------

=========================================  ===========================================================
item                                       figure
=========================================  ===========================================================
mutants the sign-off counts as survivors   2, 21, 25 and 95 of 30; 21 and 25 caught by unit benches,
                                           2 and 95 proved equivalent by the project's proofs
coverage points not reached                2 lines and 8 branches, listed in :doc:`verification`
RTL match resting on random cycles         365 of 33,635 compare points, covered by the project's
                                           equivalence proof of the hand-off netlist
metal density                              whole block only; windowed and minimum density depend on
                                           the chip's fill
SRAM timing, power and IR drop             estimates from typical-only views
placed instances against the plan          54,655 against 38,000 (corrected to about 53,000)
throughput                                 16.00 core cycles per sample, the limit
gated clocks and FIFO pointers             observed on the RTL only
stop and reset rules                       no time bound on the start of a packet, ``LOST`` only
                                           bounded, a ``rec`` reset with a whole packet waiting in the
                                           stream FIFO not run (see :doc:`stop_reset_restart`)
sample port rule after a reset             tested at the ports after one ``smp`` and one ``core``
                                           reset, not after a stop
=========================================  ===========================================================
