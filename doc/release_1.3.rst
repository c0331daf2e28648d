Release 1.3
===========

Release 1.3 of Bearberry-FLRX is the base layers of release 1.2 with a
metal-only change. It is the layout that ``make signoff`` builds from commit
261dd80: the routed database of release 1.2, rebuilt byte for byte (DEF
sha256 2a6dc5ba...), and the stage ``14_spare_eco`` on it. Run r13 built it
from an empty build folder and signed off both configurations, ``flrx``
(release 1.2) and ``flrx_eco1`` (release 1.3), with SIGNOFF PASS. Run r14
judged the change again with the release bars (``signoff run
signoff/flrx_eco1.toml --release``). The hand-off views of 1.3 come from the
changed database. The pending list is empty.

The fault
---------

In release 1.2 a ``rec`` reset flushes the stream FIFO, but ``LOST`` rises
only for a packet that the copier is still writing into it. A whole packet
waiting in the FIFO and the packet cut off on the port are lost without being
counted, so the host cannot reconcile ``DECODED``, ``DROPPED`` and ``LOST``
with the packets it received. The new bench run ``rec_lost`` shows it: on the
1.2 RTL ``LOST`` is wrong at all eleven of its resets (runs/r13_release_1_3.rst
lists the lines). The rule that 1.3 follows, and the accounting that the host
can rely on between ``core`` resets, are in :doc:`interface` (Packets counted
in LOST).

The change
----------

The RTL change is ``eco/rtl.patch``, applied by make to a copy of ``rtl/`` in
the build folder, so that ``rtl/`` still builds release 1.2. The ``rec`` side
of the stream FIFO counts the packets taken on the port to their last beat in
two Gray bits, without a reset. The core side subtracts that count from the
committed packet count that it already holds, two cycles after ``sf_abort``,
and the copier adds the difference to ``LOST`` one pulse at a time. Nothing
is counted when the reset meets a flush of the core side. The count has one
new crossing, the Gray count, with two synchronizer stages and an entry in
the configuration of the change. :doc:`units/fifos` derives it, and
:doc:`design_review` records the three readings of the plan that shaped it.
The first plan counted words and took 25 flops and 92 gates, whose path
through 15 spare clusters missed setup by 16 ns in a trial of the stage.

After synthesis the patch is 16 registers, one changed register input and
31 gates. The stage ``eco/spare_eco.tcl`` maps them onto free spare cells of
the routed 1.2 database and adds repeaters from free spare buffers and
inverter pairs where the slew estimate asks for them. It uses no new cell.

==============================  ==============================================
item                            release 1.3 against 1.2 (run r13)
==============================  ==============================================
spare cells used                89 of 1,050: 16 flops, 31 gates, 33 repeaters
                                of 42 cells
clusters with a cell in use     12 of 70
cells added, removed, resized,  0, 0, 0, 0 (sign-off goals)
moved
nets rerouted                   132
layers changed                  li1, mcon, met1, via, met2, via2, met3
layers unchanged                met4, via3, met5, via4 and every base layer
metal fill                      redone on met2 and met3 only, where new wires
                                pass: 704 and 1,857 shapes out, 438 and 804
                                in
==============================  ==============================================

The used spare flops keep their names, because a renamed cell reads as one
removed and one added. ``build/flrx_eco1/14_spare_eco.summary`` maps each to
its register. They take their clock from a leaf of the ``core_clk`` or
``rec_clk_free`` tree whose wiring stays below met4, and their reset from the
domain's reset net, or the cluster's tie-high output for a register without a
reset. They stay out of the scan chains, so scan test neither loads nor
observes them, and the gates that feed only them go untested by scan as
well. Only met1 to met3 were routed, in a
scratch layout in which every other net was held as special wiring.

What is signed off
------------------

Both configurations passed in r13. The change closes at 83.3 MHz on
``core_clk`` with the setup slack of 1.2, +1.242 ns at ss, since no path of
the change is the worst. The worst hold slack is +0.067 ns, in ``shift`` at ff
at a used spare flop (+0.103 ns in 1.2), and +0.099 ns in ``func`` at ff. The
``core_clk`` insertion is 3.252 ns at ss, within the 3.35 ns kept since 1.1,
and the ``scan_clk`` insertion from its port is 3.296 ns, within 3.4 ns, with
a spread of 0.373 ns. The skew of every domain is within 0.6 ns in both modes
(0.346 ns at worst). Recovery and removal hold on all 1,611 asynchronous
pins, the ten used spare flops with a reset among them. Sign-off's frozen
check found the base layers, placement, pins and clock tree of 1.2 unchanged
but for the 16 flops that join the trees, and met4, via3, met5 and via4
unchanged. The hand-off views, checked with the 1.1 pin table, come from the
changed database, and their netlist is proved equal to the patched RTL. Power
at the typical corner is 148.9 mW (estimate, 1.2: 148.8 mW). The figures
against r11 are in ``runs/r13_release_1_3.rst``.

Open
----

* The spare clusters no longer cover every register. The floorplan check's
  spares item, which counts only clusters with every cell unused, fails on
  the 1.3 layout: 58 complete clusters, 2,099 registers farther than 150 um
  from one, the farthest at 998.6 um, around the RS decoder and the stream
  FIFO, where the 12 clusters in use stand. 957 spare cells remain unused.
  The item is run on the layout by hand, not by ``make signoff``.
* The repeaters were chosen from an estimate of the slew, so the worst slew
  of the change sits at the 0.75 ns limit (0.750 ns at an input of
  ``spare_32_and2``). Sign-off's electrical check passed it.
* The 16 used spare flops stand in no scan chain.
* ``stream_fifo_tb`` has not been brought to the patched stream FIFO, so the
  count is checked at the top level by ``rec_lost`` and the stop and reset
  runs, not at the unit level.
* ``rec_lost`` places every reset 600 cycles after the last decoded codeword
  and far from a beat, at two phases against ``core_clk``. A reset close to
  a packet boundary, during a ``core`` stop or reset, or during another flush
  is not run; the three readings of the plan worked those cases on paper and
  in short simulations of the stream FIFO alone.
* The skew of the ``rec`` reset between the request register and
  ``m_axis_tvalid``, on which the sample relies, is bounded by the ``rec``
  reset release figure of the layout checks but has no limit of its own.
* The items left open in release 1.2 stay open (README).
