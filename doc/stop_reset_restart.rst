Stop, reset and restart under load
==================================

Each of the four clock domains of ``flrx`` can be stopped, reset and
restarted while the others keep running (see :doc:`units/clocking`). The
bench run ``stopreset`` shows this for every domain twice within 50,000
``core_clk`` cycles, with the sample stream running throughout and the
packets of the running domains compared with the reference model. It is the
result for DR4 of :doc:`design_review`. The rules that the run checks are
those of :doc:`interface`, in particular the clock stop and the packets across
a stop or reset.

Load
----

The case ``tests/cases/stopreset`` is written by ``model/gen_cases.py``. One
channel has every slot of the 5 MS/s sample stream, which is the heaviest load
that a single channel puts on the datapath.

=====================  ==========================================================
item                   value
=====================  ==========================================================
channel                0, at 64-QAM with a frame length of 5 data symbols
frames                 five, of one packet each, then the closing S1 and S2
frame                  7 symbols, 525 sample slots, 8,400 ``core_clk`` cycles
stream                 2,792 slots, one every four ``smp_clk`` cycles
channel model          30 dB, CFO +0.02 subcarrier spacing, 9 slots of offset
``m_axis_tready``      high three cycles in four (pseudo-random), and held low
                       from beat 5 of packets 0 and 2 until the ``core`` reset
                       of their round
=====================  ==========================================================

The span of each packet comes from ``spans.hex`` of the case. The run checks
that the case holds five frames of one packet each on one channel, and prints
the load at its start.

======  ===========  ===========
packet  first slot   last slot
======  ===========  ===========
0       9            683
1       534          1,208
2       1,059        1,733
3       1,584        2,258
4       2,109        2,783
======  ===========  ===========

Schedule
--------

Every domain is stopped, reset while held and restarted by the same
sequence. The request rises, and once ``*_stop_ack`` is high the bench waits a
number of cycles of the domain (20 for ``core`` and ``rec``, 10 for ``cfg``,
5 for ``smp``), asserts the reset input for 6 cycles, waits the same number
again and lets the request fall. Requests and resets change between clock
edges at offsets that vary from call to call.

Each round begins with ``cfg`` inside the data of the frame whose packet is
held next, and the configuration is written again and read back. ``core`` and
``smp`` are then stopped together at the moment their packet reaches beat 5 on
``m_axis``, and ``tready`` is released 10 ``rec_clk`` cycles after the
``core`` reset input falls, so that packet must still finish. ``rec`` follows
inside the data of the frame after the next. The packet of the frame in which
``core`` and ``smp`` stop is lost, and the packets of the frames in which
``cfg`` and ``rec`` stop must arrive.

The table gives the times of the run in ``core_clk`` cycles, with the sample
slot presented at the request.

======  =====  ==============  ======  ======  =======  =======  =======
domain  round  request (slot)  held    reset   release  restart  running
======  =====  ==============  ======  ======  =======  =======  =======
cfg     1      6,965 (409)     6,975   6,995   7,007    7,027    7,037
core    1      12,999 (771)    13,004  13,024  13,030   13,050   13,055
smp     1      12,999 (771)    13,019  13,041  13,065   13,087   13,107
rec     1      21,966 (1,309)  21,973  22,007  22,017   22,050   22,058
cfg     2      24,467 (1,459)  24,477  24,497  24,509   24,529   24,539
core    2      30,484 (1,820)  30,489  30,509  30,515   30,535   30,540
smp     2      30,484 (1,820)  30,505  30,526  30,551   30,572   30,592
rec     2      39,468 (2,359)  39,475  39,509  39,519   39,552   39,560
======  =====  ==============  ======  ======  =======  =======  =======

Reset and release are the fall and the rise of the reset input. Running is
the cycle at which the acknowledge has fallen again.

Packets
-------

At the end the run accounts for every packet of the case. A packet is
delivered whole and compared with ``expected.hex``, or cut by a ``rec`` reset
with its beats compared as far as they went, or lost, and a lost packet must
be one that a rule of :doc:`interface` allows. The bench takes a ``core`` or
``smp`` round as lasting from its request to the 32nd ``smp_clk`` cycle after
its acknowledge falls. Each round must also hold the packet that it expects
at beat 5, and that packet must finish.

======  ====================================================================
packet  outcome
======  ====================================================================
0       delivered and equal, held at beat 5 across the first ``core`` and
        ``smp`` round
1       lost, its span holds slots 771 to 782 of that round
2       delivered and equal, held at beat 5 across the second round
3       lost, its span holds slots 1,820 to 1,831 of that round
4       delivered and equal
======  ====================================================================

Of five packets, three were delivered and compared with the model, none
differed, none was cut and two were lost as the interface allows. The run
ends when every packet is accounted for, at 48,085 ``core_clk`` cycles, and
misses if it passes 50,000.

Clock figures
-------------

The acknowledge rises once the clock is held, so at the ports it bounds the
stop. The run counts the rising edges of the domain's clock from each request
to the one at which the acknowledge rises, and misses above six.

The gated clocks are inside the design, and the sign-off bench may not reach
there. The monitor ``gated_clock_monitor`` in ``tb/stop_checker.sv`` is
therefore bound into the ``clkctl`` instances only by a separate build. It
compiles in Verilator the kit's functional cell models (``primitives.v`` and
``sky130_fd_sc_hd.v``), the RTL, the bench files of ``design.json`` and the
bind statement in ``tests/cases/stopreset/clock_monitors.sv``. With
``+gated_clocks=4`` the run then requires all four monitors. Each one
counts the edges of the ungated clock from the request to the first edge that
the gated clock does not follow, and judges the gated clock a quarter period
after each edge, because both rise in the same time step. It measures every
phase of the gated clock between the request and the hold, and the first high
phase, the next low phase and the next high phase after each restart, against
the period of the ungated clock. A hold later than the sixth edge, a pulse
while held, and a phase shorter than 45% of the period are misses. The
monitor is active in every run of that build.

=============================  =======  ===========================  ========================
figure                         result   limit                        build
=============================  =======  ===========================  ========================
``stop_ack_cycles_max``        4        6                            sign-off bench (RTL)
``stop_cycles_max``            4        6                            clock monitors (RTL)
``stop_pulse_min_pct``         50.0     45                           clock monitors (RTL)
``restart_pulse_min_pct``      50.0     45                           clock monitors (RTL)
=============================  =======  ===========================  ========================

Every domain reached the same values in both of its stops. The phases are
those of ideal clocks in a simulation without delays, so 50% shows that no
edge is cut or added. The duty cycle of the built clock tree is a matter of
timing and is not measured here.

Runs
----

All figures come from run r05 (commit 8916bab), in which ``make signoff``
ran the sign-off and the project's checks. The sign-off bench ran in
Verilator as sign-off builds it, and all its runs passed. The clock monitor build ran ``+test=stopreset
+gated_clocks=4`` in Verilator with the kit's functional cell models, and the
other twelve runs passed in the same build without misses.

Sign-off's gatesim check runs every bench run on the synthesized and the
routed netlist, here those of the layout signed off in r05,
from three random starts and from all ones. A netlist has no ``clkctl``
instance, so there the run checks the packets and the acknowledge bound and
prints that the gated clocks are not observed. All eight ``stopreset`` runs
on the netlists passed with the same schedule, the same three packets
delivered and two lost, ``stop_ack_cycles_max`` at 4 and 48,085 cycles, and
the gatesim check passed every run of the bench.

Two bad inputs in ``tests/cases`` show the checks failing:

==================================  ================================================  ========================================
bad input                           change to the RTL                                 misses
==================================  ================================================  ========================================
``stopreset_late_gate.patch``       root gate without latch, enable 2 ns late, four   acknowledge at edge 8, and in the clock
                                    more stages before the enable, RTL assertions     monitor build hold at edge 7, phases of
                                    removed                                           4.0% to 16.7% before the hold and 33.3%
                                                                                      to 41.7% after a restart
``stopreset_rec_flush.patch``       a ``rec`` reset also flushes the sample FIFO      packet 4 not delivered and allowed by no
                                                                                      rule, packet 2 not at beat 5 in round 2
==================================  ================================================  ========================================

Not checked
-----------

The run covers one channel at full rate, so the rule for several channels
and for frames of several packets is not exercised. No ``core`` stop outlasts
the sample FIFO, and no ``rec`` reset falls while a packet is in progress, so
those two rows of the rule are not exercised here. ``reset_alone`` cuts a
packet with a ``rec`` reset but does not compare its beats. The rounds fall well
inside the spans and frames, so the 32-cycle end of a round is not probed at
its boundary, and neither is the configuration written after a ``cfg`` reset
close to an S2. Every request falls at one offset from the clock in each
round. The gated clocks are measured only on the RTL, never on a netlist.
