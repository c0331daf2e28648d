r08: ``scan_clk`` beside ``core_clk``
=====================================

Release 1.0 missed the insertion limit of ``scan_clk``. In ``shift`` every
register is clocked by ``scan_clk``, so its insertion counts from its own
port, and on the 1.0 layout that came to 6.330 ns at ss against 3.5 ns. The
figures check now judges it, and fails on the 1.0 database::

  scan_feed              core_clk  ss          2.892 ns           -  report
  insertion_port         scan_clk  ss          6.330 ns       3.500  FAIL
  spread                 scan_clk  ss          0.555 ns       0.600  pass

``scan_clk`` entered on the north edge at x = 1346 um, and the ``core_clk``
mux sits by the ``core_clk`` pin in the middle of the south edge, behind
which the ``core_clk`` tree takes 3.2 to 3.3 ns. The feed crossed the die
through seven ``clkbuf_8`` repeaters of about 0.4 ns each (2.9 ns), and the
other domains were delayed to the core's mean arrival, which put the latest
``smp_clk`` register 0.14 ns after the latest core register.

Fix
---

Every fix below went into run r08, judged first at the clock stage and then
on the routed layout at ss.

* ``scan_clk`` is placed with ``core_clk`` in the 30 um region at the middle
  of the south edge. The port net drives the ``core_clk`` mux and one
  ``clkbuf_8``, which drives one ``clkbuf_16`` for each other mux. Each of
  those drives its whole wire, on met3 and met4 at twice the spacing.
* The ``cfg``, ``smp`` and ``rec`` domains are balanced to the latest
  ``core_clk`` register instead of the mean, never past it, at the clock
  stage on estimated wires and again in the ``shift`` pass of the ECO on the
  extracted parasitics, where a late domain loses a delay cell.
* The core trunk clusters its sinks within the bands between the macro rows,
  caps a cluster at 1.25 times the mean over all sinks (708), and builds the
  leaf trees with each tap driver standing at its cluster's middle.

Trials on the way, each routed and extracted:

=====  ==============================================  ==========  ==========  ======  ==================================================
trial  change                                          ``core``    ``scan``    spread  cause of the miss
                                                       func        from port
=====  ==============================================  ==========  ==========  ======  ==================================================
1      pin moved, ``clkbuf_16`` repeaters every        3.918       3.960       0.442   one tap cluster held the south band and sinks
       1.3 mm with one beside each mux, balance to                                     north of the lower macro row, its tree took five
       the latest core register                                                        levels and came 0.6 ns after the other taps
2      bands, tap drivers at their cluster's middle,   3.370       3.401       0.376   a cap taken from the central band alone (731)
       no repeater beside the mux                                                      gave trees of four and five levels; margins
                                                                                       0.130 and 0.099 ns against 0.15 and 0.1 asked
3      cap from all sinks (708), one stretch a feed    3.207       3.357       0.620   balanced on estimates, ``rec`` ended 0.5 ns
                                                                                       before the core after routing and ``smp`` 0.12 ns
                                                                                       after it
r08    balance again in the ECO on extracted wires     3.203       3.299       0.400   none
=====  ==============================================  ==========  ==========  ======  ==================================================

Figures are ns at ss. The ``core`` column is the ``core_clk`` insertion in
``func``, and the target for it keeps the 0.15 ns margin of release 1.0.

Breakdown
---------

The ``scan_clk`` path at ss in ``shift``, per domain, from the ``scan_clk``
port to the latest register behind its mux.

=======  =============================  ===============  ===========  ==================  ===========
domain   layout                         feed             delay cells  mux, and mux to     latest
                                                                      latest register
=======  =============================  ===============  ===========  ==================  ===========
core     1.0 (r05)                      2.892            none         0.340 + 2.955       6.187
core     r08                            0.051            none         0.327 + 2.857       3.235
cfg      1.0 (r05)                      3.124            7, 1.206     0.320 + 1.292       5.942
cfg      r08                            0.586            4, 0.710     0.310 + 1.532       3.138
smp      1.0 (r05)                      2.831            8, 1.442     0.341 + 1.716       6.330
smp      r08                            1.235            none         0.561 + 1.503       3.299
rec      1.0 (r05)                      2.907            9, 1.522     0.364 + 1.169       5.963
rec      r08                            1.578            1, 0.171     0.327 + 1.141       3.218
=======  =============================  ===============  ===========  ==================  ===========

The feed is the arrival at the mux's scan input before the delay cells, so it
holds the port, the branch buffer and the feed drivers. The ``smp`` feed ends
2.44 mm from the port with 0.62 ns of slew, which slows its mux to 0.561 ns.
On the two long feeds the repair of the ``shift`` session put a second
``clkbuf_16`` beside the first, and the antenna repair a ``buf_16`` before
the ``rec_clk`` mux. The core mux and root gate together take 0.698 ns, as in
r05.

The latest ``core_clk`` register in ``func`` is behind tap 8, at 3.203 ns:
0.027 ns from the port to the mux, 0.698 ns in the mux and root gate,
0.552 ns in the root and feeder to the tap, 0.729 ns in the tap driver, its
balancing buffer and wire, and 1.197 ns in the builder's root, level and
leaf. In r05 the latest register was behind tap 5 at 3.301 ns. Taps now end
between 2.951 and 3.203 ns.

Result
------

``make signoff JOBS=10 THREADS=8`` ran in a working clone whose flow and RTL
are those of commit dccfd85. Verdict SIGNOFF PASS, 29 checks passed, and lock,
frozen, rebuilt, levels and faults with nothing to judge (the clone had no
lock folder beside it)::

  PASS  electrical   19 of 19 items passed, 522 s
  PASS  slack        48 of 48 items passed, 528 s
  PASS  clocks       19 of 19 items passed, 629 s
  PASS  drc          3 of 3 items passed, 1617 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS flrx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

  insertion_max          core_clk  ss          3.203 ns       3.500  pass
  insertion_port         scan_clk  ss          3.299 ns       3.500  pass
  spread                 scan_clk  ss          0.400 ns       0.600  pass
  insertion_port         scan_clk  ff          1.160 ns       3.500  pass

The project's checks all passed (four-state bench, reset check, scan shift,
figures, recovery and removal, port budgets, stop and restart with clock
monitors, density, hand-off equivalence) except the hand-off check, whose pin
map page still showed ``scan_clk`` on the north edge. The page was generated
again from the new LEF in commit 3f2fe73.

==================================  ==============  ==============
figure                              r05             r08
==================================  ==============  ==============
``scan_clk`` insertion, spread, ss  6.330, 0.555    3.299, 0.400
``core_clk`` insertion, ss          3.301           3.203
``core_clk`` skew, ss               0.371           0.336
setup ``func`` ss, hold ``func`` ff +1.294, +0.091  +1.143, +0.099
setup ``shift`` ss, hold ff         +13.247, +0.117 +13.378, +0.102
recovery ``shift`` ss               +10.414         +10.724
placed cells                        55,080          54,655
power, typical (estimate)           148.3 mW        148.0 mW
static IR drop (estimate)           0.104%          0.109%
==================================  ==============  ==============

The pin placer placed every pin again. On the south edge the ``cfg`` and
AXI4-Lite pins moved by up to 15 um. On the north edge the eight ``scan_in``
pins now stand together at x = 100 to 107 um, where they were spread from 100
to 1331 um, and ``scan_mode`` moved 61 um. ``doc/integration_pins.rst`` gives
the new positions.

During the run the wire length at which a feed is cut was raised from 2.5 mm
to 3 mm (commit c6cbdf5), so that the 2.44 mm ``smp`` feed does not sit 60 um
below the cut. The sign-off read the layout built with 2.5 mm. The hand-off
equivalence step at the end of the run found the flow changed and rebuilt
the back end with 3 mm, and wrote a DEF identical to the signed-off one
(sha256 48a7ef0d...), since no feed is cut at either length.

Integration figures of r08
--------------------------

These figures stood in the integration notes while the layout of r08 was the
hand-off layout. They come from the views and the sign-off report of r08.

The timing models carry the insertion delay of each domain as its clock tree
paths. The table gives them for an ideal edge at the pin and without
derates. The models are those of ``func`` and carry no tree path for
``scan_clk``.

=============  ====================  ====================
clock          ss, rise (ns)         ff, rise (ns)
=============  ====================  ====================
``core_clk``   2.68 to 3.00          0.95 to 1.08
``cfg_clk``    1.54 to 1.73          0.52 to 0.62
``smp_clk``    1.66 to 1.72          0.59 to 0.61
``rec_clk``    1.23 to 1.38          0.41 to 0.49
=============  ====================  ====================

The sign-off fed each supply net with ideal supplies on its 22 met5 straps
and took 148.0 mW of total power (an estimate, SRAM power from the typical
view). Against the 3% of the supply (54 mV) that the specification allows
over the whole chip, the block used 3.6% and left 52.0 mV (2.89% of the
supply) to the chip grid.

=====  ==========================  ======================
rail   worst static drop           place
=====  ==========================  ======================
VGND   1.96 mV, 0.109% of 1.8 V    ``core_trunk_tap_1``
VPWR   1.66 mV, 0.092% of 1.8 V    ``core_trunk_tap_14``
=====  ==========================  ======================

The hand-off check passed 22 of its 23 items and failed the pin map, which
still gave the pins of the 1.0 layout, so the OpenSTA reads did not run.
With the pin map generated again from the LEF of r08, the check run
afterwards on the same views passed all 23 items, and both OpenSTA reads
passed. On the bad view folder the check failed nine items, the seven
planted faults and the two that follow from the missing files, and OpenSTA
stopped at the helper call. The bad folder was not run again for r08.
