Stop, reset and restart under load
==================================

Each of the four clock domains of ``flrx`` can be stopped, reset and
restarted while the others keep running (see :doc:`units/clocking`). Two
crossing FIFOs join the domains that carry data: the sample FIFO from ``smp``
to ``core`` and the stream FIFO from ``core`` to ``rec``. After any stop or
reset both must be empty and coherent on both sides. The bench run
``stopreset8`` shows this at the full load of eight channels, with every
domain stopped, reset and restarted twice and the packets of every channel
accounted for against the reference model. The earlier run ``stopreset`` does
the same for one channel at full rate. Both are the result for DR4 of
:doc:`design_review`, and the rules that they check are those of
:doc:`interface`, in particular the clock stop, the reset of one domain and
the packets across a stop or reset. Two further runs take the cases that
``stopreset8`` leaves out: ``smp_reset8`` resets ``smp`` alone at the same
load, and ``restart_edge`` checks the sample port's 12th-edge rule after
``smp`` and ``core`` stops. ``rec_lost`` resets ``rec`` eleven times at the
same load and checks the rise of ``LOST`` exactly at each reset, by the count
that release 1.3 introduced.

Load
----

The case ``tests/cases/stopreset8`` is written by ``model/gen_cases.py``. The
stream interleaves the eight channels at 625 kS/s each, so every slot of the
5 MS/s sample port carries a sample until a channel falls silent after its
closing S2. The offsets are chosen so that the frames of the channels start
at different times and the rounds of the schedule fall between spans where
the run needs it.

=======  ==========  ============  ======  =======  ===========  ==================
channel  modulation  frame length  frames  packets  offset       first span (slots)
                                                    (samples)
=======  ==========  ============  ======  =======  ===========  ==================
0        64-QAM      9             1       2        724          5,792 to 13,584
1        64-QAM      13            1       3        760          6,081 to 16,273
2        16-QAM      13            1       2        780          6,242 to 16,434
3        QPSK        13            1       1        740          5,923 to 16,115
4        64-QAM      5             4       4        0            4 to 5,396
5        16-QAM      9             2       2        10           85 to 7,877
6        64-QAM      5             4       4        30           246 to 5,638
7        64-QAM      5             2       2        718          5,751 to 11,143
=======  ==========  ============  ======  =======  ===========  ==================

=====================  ========================================================
item                   value
=====================  ========================================================
stream                 18,303 slots, one every four ``smp_clk`` cycles
channel model          20 dB (QPSK), 25 dB (16-QAM) or 30 dB, CFO up to
                       0.03 subcarrier spacing
packets                20, with spans in ``spans.hex`` of the case
``m_axis_tready``      high three cycles in four (pseudo-random), and held low
                       from beat 5 of the packet on the port at the first
                       ``core`` and ``smp`` round until 10 ``rec_clk`` cycles
                       after the ``core`` reset input falls
=====================  ========================================================

The run requires 20 packets on eight channels and prints the load at its
start.

Schedule
--------

A round stops the domain, waits a number of its cycles once ``*_stop_ack``
is high (20 for ``core`` and ``rec``, 10 for ``cfg``, 5 for ``smp``), holds
the reset input low for about six cycles, waits the same number again and
lets the request fall. Each change is placed at a set fraction of the
domain's period after one of its rising edges. The request rises at the
offset of the table, the reset falls 0.37 of a period later in the cycle and
rises 0.71 later, and the request falls half a period later in the cycle. The
requests of the two domains of a ``core`` and ``smp`` round therefore fall at
different offsets from their clocks.

The rounds come in this order:

#. ``core`` and ``smp`` together, once the first packet on the port (packet 0
   of channel 4) is held at beat 5. It has started, so it must finish after
   the ``core`` reset.
#. A ``core`` stop without a reset, held for 960 cycles, about 60 slots. The
   sample FIFO holds 16 samples, so it fills and drops samples. The bench
   withholds the stream for 7 slots after the restart, inside the round, so
   that the FIFO drains and the drop stays one gap, and ``GAPS`` must rise
   from 1 to 2.
#. ``core`` and ``smp`` together, aimed so that the round ends between the
   start of the span of channel 7 (slot 5,751) and that of channel 0
   (slot 5,792). The packets of channel 0 must arrive.
#. ``rec``, while no packet is on the port and before the channels have
   locked again after the second round.
#. ``cfg``, twice. After each restart the configuration of every channel but
   one is written again at once, and the last one 16 slots before that
   channel's next S2: ``CHCFG[4]`` before slot 9,004 and ``CHCFG[7]`` before
   slot 10,551. The frames that follow must decode.
#. ``rec`` while a packet of channel 7 is on the port, requested at beat 2.
   The packet is cut, and the beats taken are compared with the first beats
   of the model's packet.

A ``core`` or ``rec`` reset allows the loss of every packet not yet started
whose span has ended, so these rounds all come before slot 11,234. Every
span of the frames that follow ends after that, and their packets must all
arrive.

The table gives the times of the run at 12 ns in ``core_clk`` cycles, with
the sample slot at the request and the slot at which the round ends, the 32nd
``smp_clk`` cycle after the acknowledge falls.

======  =====  ======  ========  =======  =======  =======  =======  =======  =======  ======
domain  round  slot    offset    request  held     reset    release  restart  running  end
                       (ns)                                                            slot
======  =====  ======  ========  =======  =======  =======  =======  =======  =======  ======
core    1      5,464   6.00      91,225   91,230   91,251   91,257   91,278   91,283   5,475
smp     1      5,464   12.50     91,225   91,245   91,273   91,299   91,323   91,341   5,479
core    stop   5,628   11.88     93,959   93,964   none     none     94,925   94,930   5,694
core    2      5,757   0.12      96,109   96,114   96,135   96,141   96,162   96,167   5,768
smp     2      5,757   49.81     96,117   96,133   96,160   96,186   96,210   96,229   5,772
rec     1      5,900   10.00     98,493   98,501   98,537   98,546   98,581   98,589   5,913
cfg     1      8,300   0.48      138,499  138,509  138,531  138,544  138,566  138,575  8,312
cfg     2      10,000  23.52     166,836  166,845  166,867  166,880  166,901  166,911  10,012
rec     2      11,220  0.20      187,174  187,182  187,218  187,228  187,263  187,270  11,234
======  =====  ======  ========  =======  =======  =======  =======  =======  =======  ======

Reset and release are the fall and the rise of the reset input. Running is
the cycle at which the acknowledge has fallen again. The offset is measured
from the last rising edge of the domain's clock port. The second ``core`` and
``smp`` round ends 21 slots after the span of channel 7 begins and 20 slots
before that of channel 0. ``CHCFG[4]`` and ``CHCFG[7]`` were written at
slots 8,988 and 10,535.

Checks after each round
-----------------------

When a round or a pair of rounds has ended, the bench reads ``GAPS`` and
``LOST`` over AXI4-Lite. ``GAPS`` may take a few hundred cycles to count the
gap sample, which can wait behind a full sample FIFO, so it is read until it
reaches the expected value or 4,000 cycles have passed, and a higher value is
a miss at once.

==================================  =================  ===================================
round                               ``GAPS``           ``LOST``
==================================  =================  ===================================
``core`` and ``smp``                1                  0
``core`` stop that fills the FIFO   one more           unchanged
``rec``                             unchanged          at most one more
``cfg``                             unchanged          unchanged
==================================  =================  ===================================

A ``core`` reset clears both counters, and the first sample taken after the
flush carries the gap flag. ``LOST`` counts a packet abandoned while it was
being copied into the stream FIFO, and the ports cannot tell such a packet
from one that was already whole in the FIFO when it was flushed. The bench
therefore requires that the rise of ``LOST`` in each ``rec`` round is no more
than the number of packets lost under that round's rule, leaving out those
whose span holds a lost sample and those that an earlier ``core`` reset
already allowed to lose, because that reset cleared the datapath and the
output queue. At the end ``DROPPED`` must be zero, and ``GAPS`` and ``LOST`` must still
read their values after the last round.

Since release 1.3 the RTL also counts the packet cut off on the port and
every whole packet flushed from the stream FIFO. The bench therefore accepts
a rise of up to three in a ``rec`` round (one cut, one whole and one being
copied) and requires at the end that each round raised ``LOST`` by exactly the
packets cut in it plus the packets lost under its rule. In the run on the
release 1.3 RTL the first round raised it by 0 and the second by 1, for the
packet of channel 7 that it cut. The bench expects ``copyout`` to raise
``LOST`` by two, for the packet whose first beat is presented and the one
being copied behind it.

The pointers are inside the design, which the sign-off bench may not reach.
The monitor ``fifo_pointer_monitor`` in ``tb/fifo_checker.sv`` is bound into
both FIFOs by ``tests/cases/stopreset/fifo_monitors.sv`` in the build of the
clock monitors below. At the first edge of a side whose flush has ended it
requires the binary and gray pointers of that side, its packet count in the
stream FIFO, and its synchronized copy of the other side's pointer or count to
be zero. At every edge the gray pointers must encode the binary ones. The
bench tells the monitors when a round has ended and which domains it reset,
through the package ``stop_figures``. For each FIFO with a domain among them,
both sides must have ended a flush since the round began without a fault, and
neither FIFO may hold more than 16 words. With ``+fifo_monitors=2`` the run
requires both monitors and six such flushes, two in each ``core`` and ``smp``
round and one in each ``rec`` round. All six were clean at both periods.

Packets
-------

At the end the run accounts for every packet of every channel. A packet is
delivered whole and equal to ``expected.hex``, cut by a ``rec`` reset with the
beats taken equal to the first beats of the model's packet, or lost, and a
lost packet must be one that a rule of :doc:`interface` allows. The bench
takes a round as lasting from its request to its end slot. For the ``core``
stop without a reset, samples can be dropped only once the FIFO is full, so
the rule is applied from 14 slots after the hold. The run prints a line for
each packet and a count line for each channel.

=======  =======  =========  ===  ====  ==================================================
channel  packets  delivered  cut  lost  packets not delivered
=======  =======  =========  ===  ====  ==================================================
0        2        2          0    0
1        3        3          0    0
2        2        2          0    0
3        1        1          0    0
4        4        3          0    1     packet 1 lost to the first ``core`` round
                                        (slots 5,464 to 5,475)
5        2        1          0    1     packet 0 lost to the first ``core`` round
6        4        2          0    2     packets 0 and 1 lost to the first ``core`` round
7        2        1          1    0     packet 0 cut by the second ``rec`` round after
                                        6 beats
=======  =======  =========  ===  ====  ==================================================

Of 20 packets, 15 were delivered and equal to the model, one was cut with its
6 beats equal, and 4 were lost as the interface allows. Packet 0 of
channel 4 was held at beat 5 across the first ``core`` reset and arrived
whole. Packet 0 of channel 7 began 21 slots before the second ``core`` and
``smp`` round ended, so its loss was allowed, but it was received and then cut
by the second ``rec`` round. The ``core`` stop lost no packet of its own,
because every span that it holds also holds the first round. The first
``rec`` round left ``LOST`` at zero, and the second raised it by one for the
packet that it cut. The run ends when every packet is accounted for, at
305,391 ``core_clk`` cycles, against a bound of 340,000.

At 10 ns the rounds come at the slots of the table with two exceptions. The
first ``core`` and ``smp`` round begins at slot 5,449, because the held packet
reaches beat 5 in fewer slots, and the second ``rec`` round begins at slot
11,204, again at beat 2 of the packet of channel 7. The second ``core`` and
``smp`` round ends at slot 5,772 as at 12 ns. Every packet has the outcome of
the table, except that packet 0 of channel 7 is cut after 7 beats. The run
ends at 366,137 cycles against a bound of 408,000.

Clock figures
-------------

The acknowledge rises once the clock is held, so at the ports it bounds the
stop. The run counts the rising edges of the domain's clock from each request
to the one at which the acknowledge rises, and misses above six.

The gated clocks are inside the design as well. ``make stopreset-clocks``
compiles in Verilator the kit's functional cell models (``primitives.v`` and
``sky130_fd_sc_hd.v``), the RTL, the bench files of ``design.json``, the FIFO
monitor and the three bind files in ``tests/cases/stopreset``. The monitor
``gated_clock_monitor`` in ``tb/stop_checker.sv`` is bound into the four
``clkctl`` instances. It counts the edges of the ungated clock from the
request to the first edge that the gated clock does not follow, and judges
the gated clock a quarter period after each edge, because both rise in the
same time step. It measures every phase of the gated clock between the
request and the hold, and the first high phase, the next low phase and the
next high phase after each restart, against the period of the ungated clock.
A hold later than the sixth edge, a pulse while held, and a phase shorter
than 45% of the period are misses. The build runs ``stopreset`` and
``stopreset8`` with ``+gated_clocks=4``, which requires all four monitors and
the stops of the schedule (three of ``core`` in ``stopreset8``), and then the
other runs that stop or reset a domain: ``reset_alone``, ``stops``,
``stop_reset_order``, ``copyout``, ``gap``, ``registers``, ``smp_reset8``,
``restart_edge`` and ``rec_lost``. The monitors are active in every run. The
build runs this list with ``core_clk`` at 12 ns and then again at 10 ns.

Since release 2.0 the register banks have clock gates of their own below the
root gate. ``leaf_clock_monitors.sv`` binds a monitor into every
``clock_gate`` instance, and those outside ``clkctl`` judge each pulse and
each gap of their gate's output against the period of its input clock. A
phase shorter than 45% of the period is a miss, and each run must report its
leaf figures without a miss (see :doc:`units/own_checks`). The build with
the leaf monitors ran in release 3.0 (run r27) at 12 ns and in the runs of
release 3.1 at both periods. In every run the leaf monitors found 249 bank
gates and no miss, and the shortest high and low phases were 50.0% of the
period.

=============================  ==========  ==========  ==========  ==========  =====  ========================
figure                         stopreset8  stopreset8  stopreset   stopreset   limit  build
                               12 ns       10 ns       12 ns       10 ns
=============================  ==========  ==========  ==========  ==========  =====  ========================
``stop_ack_cycles_max``        4           4           4           4           6      sign-off bench (RTL)
``stop_cycles_max``            4           4           4           4           6      clock monitors (RTL)
``stop_pulse_min_pct``         50.0        50.0        50.0        50.0        45     clock monitors (RTL)
``restart_pulse_min_pct``      50.0        50.0        50.0        50.0        45     clock monitors (RTL)
=============================  ==========  ==========  ==========  ==========  =====  ========================

Every domain reached the same values in each of its stops. The phases are
those of ideal clocks in a simulation without delays, so 50% shows that no
edge is cut or added. The duty cycle of the built clock tree is a matter of
timing and is not measured here.

Single channel at full rate
---------------------------

``stopreset`` runs the case ``tests/cases/stopreset``, in which channel 0
has every slot at 64-QAM with four frames of one packet each. Each of the two
rounds takes two frames. ``rec`` and then ``cfg`` are stopped and reset in the
data of the first frame, 250 and 400 slots after the start of its packet's
span, and ``core`` and ``smp`` together once that packet is held at beat 5.
The held packet must still arrive, and the packet of the second frame may be
lost. Every domain is therefore stopped, reset and restarted twice. The case
has four frames so that the run fits its bound of 50,000 ``core_clk`` cycles
at 10 ns as well, since the frames keep their length in ns.

A ``rec`` reset must leave the sample stream alone, but a packet lost by a
``rec`` reset would be excused by the ``core`` reset that follows it in the
same round. ``GAPS`` is therefore read before each ``rec`` round and again at
its end, the 32nd ``smp_clk`` cycle after the acknowledge falls, and the two
reads must be equal.

The last round loses the last packet, so no packet shows that the receiver
takes samples after the second ``core`` reset. Once every packet is accounted
for, channel 0 must lock again by cycle 49,600, 400 cycles short of the bound,
on the synchronization symbols that close the case. ``GAPS`` must then read 1,
for the gap of the last restart, because the ``core`` reset cleared the count.
A lock shows that samples are taken and that a frame start is found after the
last round, but it is weaker evidence than a decoded packet, since no data
symbol is decoded after that round.

==========================  ==============  ==============
event                       slot at 12 ns   slot at 10 ns
==========================  ==============  ==============
``rec`` 1                   259             259
``cfg`` 1                   409             409
``core`` and ``smp`` 1      771             757
``rec`` 2                   1,309           1,309
``cfg`` 2                   1,459           1,459
``core`` and ``smp`` 2      1,820           1,806
channel 0 locked again      2,265           2,264
==========================  ==============  ==============

The slot of a round is that of its request. The ``core`` and ``smp`` rounds
come earlier at 10 ns, where the core brings the packet to beat 5 in fewer
slots. At both periods packets 0 and 2 were delivered and equal to the model,
none was cut, and packets 1 and 3 were lost as the interface allows, because
their spans (slots 534 to 1,208 and 1,584 to 2,258) hold the slots of the
``core`` and ``smp`` rounds. ``GAPS`` did not change across either ``rec``
round. The closing S2 ends at slot 2,258, the last of the span of packet 3,
and the stream holds 2,267 slots. Channel 0 locked again at cycle 37,907 at
12 ns and at cycle 45,453 at 10 ns, and ``GAPS`` then read 1. The run ends at
37,971 ``core_clk`` cycles at 12 ns and at 45,517 at 10 ns, against 50,000 at
both.

``smp`` reset alone at the eight-channel load
---------------------------------------------

``smp_reset8`` runs the case and the back-pressure of ``stopreset8`` and
resets ``smp`` twice with ``smp_rst_n`` alone, while ``core``, ``cfg`` and
``rec`` run. No domain is stopped. The reset input falls at a set fraction of
the ``smp_clk`` period after an edge (0.5 in round 1, 0.73 in round 2), is
held for five more edges and rises 0.34 of a period later in the cycle. A
round lasts from the fall of the reset input to the 32nd ``smp_clk`` cycle
after its rise, and its first slot is the one on the port when the reset
falls, because that sample is sampled inside the reset.

Packet 1 (channel 6) is held at beat 5 from slot 5,706, once its data symbols
have been decoded, until 10 ``rec_clk`` cycles after the reset input of
round 1 rises. Packet 2 (channel 5) is decoded during the hold and waits
behind it. Round 1 begins at slot 7,890, 13 slots after the span of packet 2
ends, with all eight channels locked, so no rule allows the loss of either
packet. Round 2 ends 9 slots before the span of packet 18 (channel 4)
begins, so that packet and every later one must arrive.

======  =======  ============  =========  ========  ========  ======  ===========
round   slot     offset (ns)   reset      release   end slot  lock    after the
                                                                      round
======  =======  ============  =========  ========  ========  ======  ===========
1       7,890    25.00         131,677    131,704   7,900     0xFF    GAPS 2
2       12,585   36.50         209,938    209,960   12,595    0xD0    GAPS 3
======  =======  ============  =========  ========  ========  ======  ===========

Reset and release are the ``core_clk`` cycles of the fall and the rise of
``smp_rst_n``, and lock is ``status_lock`` when the round begins. After each
round ``status_lock`` must fall to zero within 4,000 cycles, because the gap
drops lock on every channel. ``GAPS`` must then be one higher than before the
round, ``LOST`` must stay at zero and ``DECODED`` must not fall, because the
``core`` counters are not reset. The held packet must finish within 2,000
cycles of the round. At the end ``DROPPED`` must be zero and ``GAPS`` 3.

Only the sample FIFO is flushed. In the clock monitor build the FIFO monitor
of the sample FIFO must see a flush end on the ``smp`` side, where the reset
clears the write pointer, and on the ``core`` side, which is not reset but
answers the flush handshake and clears its read pointer. At the first edge
after each flush the pointers and the synchronized copy of the other side's
pointer must be zero. The stream FIFO is not flushed and may hold no more
than 16 words. With ``+fifo_monitors=2`` the run requires two such flushes,
one in each round, and both were clean at both periods.

=======  =======  =========  ===  ====  ==================================================
channel  packets  delivered  cut  lost  packets not delivered
=======  =======  =========  ===  ====  ==================================================
0        2        0          0    2     both lost to round 1 (slots 7,890 to 7,900)
1        3        0          0    3     all lost to round 1
2        2        0          0    2     both lost to round 1
3        1        0          0    1     lost to round 1
4        4        2          0    2     packet 1 lost to round 1, packet 2 to round 2
                                        (slots 12,585 to 12,595)
5        2        1          0    1     packet 1 lost to round 1
6        4        2          0    2     packet 1 lost to round 1, packet 2 to round 2
7        2        0          0    2     packet 0 lost to round 1, packet 1 to round 2
=======  =======  =========  ===  ====  ==================================================

Of 20 packets, 5 were delivered and equal to the model and 15 were lost as
the rule for an ``smp`` reset allows, each because its span holds slots of a
round. The 5 delivered are packets 0 and 1, whose spans ended before round 1,
packet 2, whose span ended 13 slots before it, and packets 18 and 19, whose
spans began after round 2. At full load every frame in progress holds the
slots of a round, so round 1 loses a packet of every channel. The held
packet finished at slot 7,898 and packet 2 followed it. The run ends at
305,383 ``core_clk`` cycles against a limit of 340,000. At 10 ns both rounds
begin at the slots of the table, the packet is held from slot 5,691 and
finishes at slot 7,897, and every packet has the same outcome. That run ends
at 366,135 cycles against a limit of 408,000.

``rec`` resets counted in ``LOST``
----------------------------------

Release 1.3 counts in ``LOST`` every packet that a ``rec`` reset keeps from
leaving whole: the packet cut off on the port, each whole packet flushed from
the stream FIFO and the packet being copied into it (see :doc:`interface`).
``rec_lost`` checks that count at eleven resets of ``rec`` alone, at the load
of ``stopreset8``, while ``core``, ``cfg`` and ``smp`` run. ``m_axis_tready``
is high three cycles in four between the resets.

Each reset is aimed at one state of the output. The bench holds
``m_axis_tready`` low from a chosen beat of the next packet on, or stops
``rec`` while the port is idle, and waits until the packets that the case
needs are decoded behind it. A packet with beat k presented has 13 - k words
left in the stream FIFO and leaves room for k + 3, so from beat 10 on a whole
packet fits behind it, and below beat 10 the packet behind stays in its copy.
The reset falls at least 600 ``core_clk`` cycles after ``DECODED`` was last
seen rising.

=================================  ==============================================  =====
case                               state when ``rec_rst_n`` falls                  lost
=================================  ==============================================  =====
whole packet behind the port       beat 11 or 13 presented, one packet decoded     2
                                   behind it
whole packet waiting, port idle    ``rec`` stopped with the port idle, one packet  1
                                   decoded since
copy in progress behind the port   beat 1 or 5 presented, one packet decoded       2
                                   behind it
cut at an early beat               beat 2 or 3 presented, none decoded behind it   1
last beat presented                beat 13 presented and not taken, none behind    1
whole packet and a copy behind     beat 13 presented, two packets decoded behind   3
the port                           it
=================================  ==============================================  =====

The reset input falls 1.5 ns after a ``core_clk`` edge (phase A) or 1.5 ns
before the next one (phase B), which is 10.5 ns after the edge at 12 ns and
8.5 ns at 10 ns. Where that instant lies within 1 ns of a ``rec_clk`` edge,
the bench takes the next ``core_clk`` cycle. If none of eight cycles puts the
fall at least 1 ns from a ``rec_clk`` edge, the reset is a miss. The input
rises half a ``rec_clk`` period after the sixth ``rec_clk`` edge. The first
five cases run once at each phase and the last once at phase B. In the case
with the port idle the reset falls and rises while ``rec`` is held, and the
request falls 20 cycles later.

At the fall the bench records the beats taken of the packet on the port,
whether a beat is presented and whether ``rec_stop_ack`` is high. It reads
``DECODED`` just before the fall. The packets waiting behind the port are
``DECODED`` less the packets whose last beat was taken, the packets cut and
those lost in earlier flushes, and ``LOST`` must rise by these plus one for a
packet on the port. ``LOST`` is read from the 10th ``core_clk`` edge after the
fall and again 40 ``rec_clk`` cycles later, and both reads must show that
rise. ``DECODED`` must not change across the fall, and each case requires its
own port state and number of packets waiting. A packet presented with no beat
taken is marked as cut, and its presented beat must equal the model's first
word.

Whether a waiting packet is whole or still being copied is not seen at the
ports and is inferred. A packet is presented only once it is whole in the
FIFO, so with the port idle the time from the rise of ``DECODED`` to its first
beat bounds the copy. The run measures it on the packets that it delivers
with the port idle and requires the wait before each reset to be at least
twice the longest. Below
beat 10 the room behind the port rules out a whole packet, so the packet
decoded behind it has written some but not all of its words.

The run on the release 1.3 RTL gave the following, in the order of the resets.
Rec edge is the time of the fall after the last ``rec_clk`` edge, and beat is
the beat presented on the port, with the beats taken one fewer.

=====  ==============================  =====  ========  =======  ====  =======  =======  ====  =====
reset  case                            phase  rec edge  cycle    beat  DECODED  waiting  LOST  read
                                              (ns)                                       due
=====  ==============================  =====  ========  =======  ====  =======  =======  ====  =====
1      whole packet behind the port    A      12.25     95,814   11    2        1        2     2
2      whole packet waiting, idle      A      13.03     113,129  idle  3        1        1     1
3      last beat presented             A      11.57     161,909  13    4        0        1     1
4      cut at an early beat            A      8.99      166,425  3     5        0        1     1
5      copy in progress behind         A      7.25      188,301  1     7        1        2     2
6      cut at an early beat            B      13.30     215,843  2     9        0        1     1
7      whole packet behind the port    B      16.22     228,277  13    11       1        2     2
8      copy in progress behind         B      6.01      233,099  5     13       1        2     2
9      whole packet waiting, idle      B      11.40     257,587  idle  15       1        1     1
10     last beat presented             B      11.15     270,714  13    16       0        1     1
11     whole packet and a copy behind  B      8.46      301,799  13    19       2        3     3
=====  ==============================  =====  ========  =======  ====  =======  =======  ====  =====

``LOST`` rose by the expected number at all 11 resets, by 17 in all, and
``DECODED`` did not change across any fall. The falls came 625 or 626
``core_clk`` cycles after ``DECODED`` was last seen rising, against a copy
time of at most 94 cycles measured on the three packets delivered, at least
7.6 us after the latest beat taken and at least 3.77 ns from a ``rec_clk``
edge.

In the runs of release 3.1 each reset found the same port state, packets
waiting and rise of ``LOST`` at 12 ns and at 10 ns, and ``LOST`` rose by the
expected number at all 11 resets at both periods. The falls came at least
1.39 ns from a ``rec_clk`` edge at 12 ns and 1.84 ns at 10 ns, and at least
7.6 us and 6.3 us after the latest beat taken. The copy time measured was at
most 91 cycles at 12 ns and 93 at 10 ns, and every fall came 625 or 626
cycles after ``DECODED`` was last seen rising.

At the end, once every packet is delivered, cut or lost in a flush and the
port is idle, the bench reads ``DECODED``, ``LOST``, ``DROPPED`` and
``GAPS``. ``DECODED`` must equal the 20 codewords of the case and the packets
delivered whole plus ``LOST``, ``DROPPED`` must be zero and ``GAPS`` 1, since
no sample is lost. Every packet not counted lost must be delivered whole and
equal to ``expected.hex``, and the taken beats of a cut packet must equal the
model's first beats. The packets cut must be those on the port at the resets,
and the packets never presented must number the packets waiting at the
resets. Which reset flushed a packet that was never presented is not seen at
the ports.

=======  =======  =========  ===  ===========  ==================================================
channel  packets  delivered  cut  lost in a    packets not delivered
                                  flush
=======  =======  =========  ===  ===========  ==================================================
0        2        0          0    2            packet 0 never presented; packet 1 never presented
1        3        1          1    1            packet 1 never presented; packet 2 cut by reset 11
                                               after 12 beats
2        2        0          1    1            packet 0 cut by reset 6 after 1 beat; packet 1
                                               never presented
3        1        0          1    0            packet 0 cut by reset 10 after 12 beats
4        4        0          3    1            packet 0 cut by reset 1 after 10 beats; packet 1
                                               cut by reset 3 after 12 beats; packet 2 cut by
                                               reset 8 after 4 beats; packet 3 never presented
5        2        0          1    1            packet 0 never presented; packet 1 cut by reset 7
                                               after 12 beats
6        4        2          1    1            packet 0 never presented; packet 1 cut by reset 4
                                               after 2 beats
7        2        0          1    1            packet 0 cut by reset 5, first beat presented;
                                               packet 1 never presented
=======  =======  =========  ===  ===========  ==================================================

Of 20 packets, 3 were delivered and equal to the model, 9 were cut with
their taken beats or presented beat equal, and 8 were never presented. At the
end ``DECODED`` read 20, ``LOST`` 17, ``DROPPED`` 0 and ``GAPS`` 1. The run
ends at 305,562 ``core_clk`` cycles, when the last packet of the case has
been delivered, and misses if it passes 340,000 (408,000 at 10 ns). The
packets had the same outcomes at 10 ns. In the Verilator build of
the sign-off bench ``copyout`` and ``rec_lost`` take 3.0 s together, and
``rec_lost`` alone takes 1.2 s in the four-state simulator.

In the sign-off bench ``rec_lost`` follows ``copyout`` in one simulation
(``+test=copyout +then=rec_lost``). ``make rec-lost-bad`` runs ``rec_lost``
alone on a copy of the RTL with ``tests/cases/rec_lost/uncounted_cut.patch``
applied, at 12 ns and at 10 ns, and requires the ``LOST`` miss at exactly
9 resets at each. With the patch a packet counts as taken once its first beat
is presented, so the cut packet is not counted while a whole packet flushed
still is. ``LOST`` then misses at the 9 resets with a packet on the port and
at neither of the two with the port idle. In the runs of release 3.1 at 10 ns
it missed at resets 1, 3 to 8, 10 and 11.

While the count was still a patch, at release 1.3 (commit 261dd80), the run
was also made on the release 1.2 RTL. It missed ``LOST`` at all 11 resets,
because that RTL counts only the packet being copied, and it missed the final
sum (``DECODED`` 20 against 3 packets delivered and a ``LOST`` of 3). That
input left the repository when the count was folded into ``rtl/``.

Sample port after a stop and restart
------------------------------------

After a reset of ``smp`` or ``core``, and after the fall of ``smp_stop_ack``
or ``core_stop_ack``, every sample presented from the 12th ``smp_clk`` edge
on must be taken (see :doc:`interface`). ``reset_alone`` checks this at the
rise of each reset input. ``restart_edge`` checks it after the fall of the
acknowledge, on the case ``resets`` with the stream withheld, so that the
slots pass without a sample. Each restart presents one sample, sampled at a
chosen edge after the acknowledge falls, and ``GAPS`` is read 24
``smp_clk`` cycles later (100 where the FIFO was filled). The sample carries
the gap flag of the stop, of the reset or of the samples dropped at a full
FIFO, so ``GAPS`` rises by one if and only if it was taken.

The run stops each domain in two ways, each at two timings, and each
restart is tried first at the 12th edge, which must take the sample, and then
at earlier edges until a sample is dropped, which gives the margin. After a
dropped sample one more sample is taken with every domain running, to clear
the gap that it leaves.

The request falls half an ``smp_clk`` period after the first ``smp_clk``
edge at the restart phase, that is an edge that falls between the phase and
2.006 ns after it, counted from a ``core_clk`` edge. The restart phase sets
where the crossings of the flush handshake and of the FIFO pointers fall
against ``core_clk``, which is what moves the first edge taken. At 12 ns the
clocks slip by 2.006 ns in each ``smp_clk`` cycle, so one edge in six is at
the phase and the bench waits for it. At 10 ns the slip is only 6 ps a cycle,
and a phase can take about 1,700 edges to come round. There the bench stops
``smp_clk`` at its source and starts it again with a rising edge inside that
2.006 ns window. The restarts place this edge 0.1, 0.5, 0.9 and 1.3 ns after
the phase in turn, because at 12 ns the slip spreads the edges over the
window. In an ``smp`` probe the restart is made while ``smp_stop_ack`` is
high, after the reset where there is one. In a ``core`` probe ``smp`` keeps
running, so it is retuned before the ``core`` stop. ``smp_stop_req`` rises,
the source stops once the acknowledge is high and starts again in the window,
and the request falls. One sample is taken 24 edges after the acknowledge
falls, to carry the gap flag of the retune, and ``GAPS`` must then have risen
by exactly one. The ``core`` stop that follows lets the edges slip by up to
about 0.5 ns more before the ``core`` restart. At either period a probe that
finds no edge at its phase within 8 edges is a miss. The run prints how often
it restarted the source, and prints nothing where it never did, as at 12 ns.

====================================  ===============  ===============  ===============  ==========
stop                                  restart phase    first edge       first edge       rule edge
                                                       taken, 12 ns     taken, 10 ns
====================================  ===============  ===============  ===============  ==========
``smp`` stop                          0.0 and 6.0 ns   2 and 2          2 and 2          12, taken
                                                       (earliest        (earliest
                                                       tried)           tried)
``smp`` stop, ``smp`` reset while     0.0 and 6.0 ns   6 and 6          6 and 6          12, taken
held
``core`` stop, sample FIFO            2.0 and 4.0 ns   5 and 5          7 and 5          12, taken
overfilled
``core`` stop, ``core`` reset while   0.0 and 8.0 ns   5 and 4          4 and 4          12, taken
held
====================================  ===============  ===============  ===============  ==========

The first edge taken is the earliest edge at which the sample was taken; at
the edge before it the sample was dropped, except for the ``smp`` stop alone,
which took its sample at every edge down to the second. The phases were
chosen at 12 ns with a scratch copy of the bench that tried six phases 2 ns
apart and is not kept, so its figures are not given here. For the ``core``
stops the two phases are those that gave the latest and the earliest first
sample taken, and the bench probes the same phases at 10 ns. For the ``core``
stop that fills the FIFO, the first edge taken also depends on where the
core's pop schedule of one sample in 16 cycles stood when it stopped, which
the ports do not show. The FIFO is filled by 20 samples presented while
``core`` is held, so at least four are dropped. The reset while held falls
four cycles after the acknowledge rises and is released six cycles later,
four cycles before the request falls. Every restart took its sample at the
12th edge at both periods, with a margin of at least six edges at 12 ns and
five at 10 ns. The run ends at 25,939 ``core_clk`` cycles at 12 ns and at
41,127 at 10 ns. At 10 ns it restarted the source of ``smp_clk`` 74 times,
once in each probe, so it stops ``smp`` 74 times there against 38 at 12 ns.

Runs
----

The figures on this page come from the clock monitor build in the runs of
release 3.1, at 12 ns unless 10 ns is named, except those given for another
run or release. The build ran on the present bench, which reads ``GAPS``
around the ``rec`` rounds of ``stopreset``, requires the lock after its last
round and spreads the source restarts of ``restart_edge`` over the phase
window. It runs each run of the bench alone. At 12 ns every run but
``stopreset`` gave the same cycles, packets and figures as in release 3.0 (run
r27).

The table gives the ``core_clk`` cycle at which each run ended, against its
bound at that period. The bound of ``stopreset`` is 50,000 cycles at both
periods. The bounds of ``stopreset8``, ``smp_reset8`` and ``rec_lost`` and
the watchdog that bounds the other runs are set in ns (see
:doc:`verification`), so they are 1.2 times as many cycles at 10 ns as at
12 ns.

======================  ==========  ==========  ==========  ==========
run                     cycles at   bound at    cycles at   bound at
                        12 ns       12 ns       10 ns       10 ns
======================  ==========  ==========  ==========  ==========
``stopreset``           37,971      50,000      45,517      50,000
``stopreset8``          305,391     340,000     366,137     408,000
``smp_reset8``          305,383     340,000     366,135     408,000
``rec_lost``            305,561     340,000     366,345     408,000
``restart_edge``        25,939      400,000     41,127      480,000
``reset_alone``         48,171      400,000     57,505      480,000
``stops``               30,549      400,000     36,335      480,000
``stop_reset_order``    21,827      400,000     25,857      480,000
``copyout``             48,217      400,000     57,545      480,000
``gap``                 30,594      400,000     36,396      480,000
``registers``           34,701      400,000     40,691      480,000
======================  ==========  ==========  ==========  ==========

In the sign-off bench ``stopreset8`` follows ``stopreset`` in one simulation
(``+test=stopreset +then=stopreset8``), ``smp_reset8`` follows
``stop_reset_order``, ``restart_edge`` follows ``gap`` and ``rec_lost``
follows ``copyout``, because sign-off takes at most twelve runs. The second
run begins with a second power-on reset at the time at which the first run
ended, so its clocks stand at another phase than when it runs alone. The
cycles of its later rounds can then differ by a few and their slots by one
from the tables, which come from the clock monitor build where each run is
alone, and a packet cut by a ``rec`` reset can be cut after another number of
beats. In the runs recorded here the outcome of every packet and the reads of
``GAPS`` and ``LOST`` were the same in both. A change to the first run can
therefore move the figures of the second. With the case of ``stopreset``
shortened to four frames, ``stopreset8`` after it ended at 305,378 cycles at
12 ns in the sign-off bench of run r29 instead of the 305,388 of release 3.0
(run r27), and packet 0 of channel 7 was cut after 7 beats instead of 6, with
15 packets delivered, one cut and 4 lost as before. In the RTL build of the
sign-off bench the pair of runs takes about 4 s, of which ``stopreset8``
takes 3.4 s.

Sign-off runs the bench at the ``core_clk`` period of its grade, 12 ns for the
83.3 MHz grade and 10 ns for the 100 MHz grade, and the four-state bench
runs every entry at both periods. In run r29 every entry passed in both, and
the second run of each entry ended as follows, the same in the four-state
bench and in the sign-off bench of the grade.

====================================  ================  ==========  ==========
entry                                 second run        cycles at   cycles at
                                                        12 ns       10 ns
====================================  ================  ==========  ==========
``stopreset``, ``stopreset8``         ``stopreset8``    305,378     366,142
``stop_reset_order``, ``smp_reset8``  ``smp_reset8``    305,380     366,130
``copyout``, ``rec_lost``             ``rec_lost``      305,562     366,338
``gap``, ``restart_edge``             ``restart_edge``  24,235      42,137
====================================  ================  ==========  ==========

Sign-off's gatesim check runs every bench run on the synthesized and the
routed netlist, from three random starts and from all ones. A netlist has no
``clkctl`` or FIFO instance to bind to, so there the run checks the packets,
the counters and the acknowledge bound, and prints that the gated clocks and
the FIFO pointers are not observed. In r09 the entry ``stopreset`` followed
by ``stopreset8`` passed on both netlists of the release layout from all four
starts, in 20.0 to 26.0 s each. Before the release, ``stopreset8`` alone had
also passed on the routed netlist of the r07 layout from one random start,
with the same outcome of 15 packets delivered, one cut and 4 lost. In r11
every entry passed on both netlists from all four starts, among them
``stop_reset_order`` followed by ``smp_reset8`` and ``gap`` followed by
``restart_edge``.

Bad inputs in ``tests/cases`` show the checks failing. ``make
stopreset-clocks-bad`` applies each patch to a copy of the RTL and runs the
clock monitor build on it at 12 ns. Three patches run at 10 ns as well. The
schedule of ``stopreset`` moves with the period, so
``stopreset_rec_flush.patch`` and ``stopreset_dead_after_reset.patch`` run at
both, the latter on ``stopreset`` alone. The late sample port of
``restart_edge_late_take.patch`` runs at both because ``restart_edge`` reaches
its phases at 10 ns by restarting ``smp_clk`` at its source. In the runs of
release 3.1 the two ``stopreset`` patches gave the misses of the table at both
periods.

==========================================  ==================================================  ==================================================
bad input                                   change to the RTL                                   misses
==========================================  ==================================================  ==================================================
``stopreset_logic_gate.patch``              ``clock_gate`` made of an AND of the clock and the  the leaf clock monitors report pulses under 45% of
                                            enables, which cuts a pulse when an enable falls    the period
                                            while the clock is high
``stopreset_late_gate.patch``               root gate without latch, enable 2 ns late, four     acknowledge at edge 8, and in the clock monitor
                                            more stages before the enable, RTL assertions       build hold at edge 7 and phases below 45% before
                                            removed                                             the hold and after a restart
``stopreset_rec_flush.patch``               a ``rec`` reset also flushes the sample FIFO        in ``stopreset`` ``GAPS`` goes from 1 to 2 across
                                                                                                each ``rec`` round and the packet of the round
                                                                                                does not reach beat 5, and in ``stopreset8``
                                                                                                ``GAPS`` is one up after the first ``rec`` round
                                                                                                and packets are lost that no rule allows
``stopreset_dead_after_reset.patch``        the sample port takes no sample after the third     channel 0 of ``stopreset`` does not lock again
                                            fall of ``core_rst_n``, the second ``core`` reset   after the last round, and ``GAPS`` reads 0
                                            of ``stopreset``
``stopreset8_stream_pointer_behind.patch``  the ``core`` side flush of the stream FIFO clears   the FIFO monitor finds the gray write pointer
                                            the binary write pointer but not the gray one       not at zero at the end of the flush in
                                                                                                ``stopreset8``
``stopreset8_sample_pointer_behind.patch``  the ``core`` side flush of the sample FIFO clears   the FIFO monitor finds the gray read pointer
                                            the binary read pointer but not the gray one        not at zero after the ``smp`` reset of
                                                                                                ``reset_alone`` and after both rounds of
                                                                                                ``smp_reset8``
``stopreset8_gap_on_full.patch``            samples dropped at a full sample FIFO do not set    ``GAPS`` stays at 1 after the ``core`` stop that
                                            the gap flag                                        fills the FIFO
``stopreset8_lost_every_reset.patch``       every ``rec`` reset adds one to ``LOST``            ``LOST`` rises in a ``rec`` round under whose
                                                                                                rule no packet is lost
``smp_reset8_stream_flush.patch``           an ``smp`` reset also resets the ``core`` side of   packet 2, which waits behind the held packet
                                            the stream FIFO                                     in round 1 of ``smp_reset8``, is lost with no
                                                                                                rule that allows it
``smp_reset8_status_reset.patch``           an ``smp`` reset also resets the ``core`` status    ``GAPS`` reads 1 after each round of
                                            and counters                                        ``smp_reset8`` and ``DECODED`` falls to zero
``restart_edge_late_take.patch``            the sample port takes no sample for 16 edges after  the sample at the 12th edge after
                                            ``smp_running`` rises, unless it rises at the end   ``smp_stop_ack`` falls is dropped after both
                                            of an ``smp`` reset                                 ``smp`` stops of ``restart_edge``, at 12 ns
                                                                                                and at 10 ns
==========================================  ==================================================  ==================================================

In ``stopreset8`` every flush of the sample FIFO comes with a ``core`` reset,
which clears its read pointer whatever the flush does, so the fault in the
flush alone shows only where ``smp`` is reset by itself, in ``reset_alone``
and ``smp_reset8``. The stream FIFO fault shows only because a whole packet
waits behind the one on the port when the ``smp`` reset falls. The late sample
port takes no longer after an ``smp`` reset, so ``reset_alone`` passes on it.
After an ``smp`` stop with a reset while held it takes the sample from edge 6,
as without the fault, so only the two ``smp`` stops without a reset miss. No
bad input makes a ``core`` restart of ``restart_edge`` miss its edge. Without
the lock check after the last round, ``stopreset`` passed the sample port that
stops after the second ``core`` reset at both periods, because that round may
lose the last packet. Without the reads of ``GAPS`` around the ``rec`` rounds,
it caught the ``rec`` reset that flushes the sample FIFO only by the packet
that did not reach beat 5 (see :doc:`design_review`).

Not checked
-----------

The gated clocks and the FIFO pointers are observed only on the RTL, never on
a netlist, and no run at 10 ns on a netlist is recorded here. In release 1.2
the rise of ``LOST`` in a ``rec`` round of ``stopreset8`` is bounded by the
packets that the round loses, not checked exactly, and in this run it was zero
in both rounds, so no packet abandoned while being copied is counted.
``stopreset8`` lets no ``rec`` reset fall while a whole packet waits in the
stream FIFO behind the one on the port. In release 1.3 ``rec_lost`` runs that
case and the others of its section, and ``stopreset8`` checks its ``rec``
rounds exactly. The end of a round is probed at one boundary, about 20 slots
from each of two spans, and the configuration after a ``cfg`` reset is written
16 slots before an S2, not at the last moment that the design would take it.
The rule for a ``core`` stop is applied from 14 slots after the hold, which is
an estimate of the first dropped sample that the ports do not show. Rounds of
``rec`` or ``cfg`` do not overlap a ``core`` or ``smp`` round. The schedule is
fixed, so each round is run at one phase of the asynchronous clocks at each
period.

The rules for a ``core`` or ``rec`` reset allow the loss of every packet not
yet started whose span ends before the reset is over, and the interface sets
no time by which a packet must have started. A packet lost without a rule
before such a round is therefore excused by it. The run places these rounds
before the frames whose packets it requires, but it cannot see such a loss
among the packets of the first frames, which the rounds lose anyway.

In ``smp_reset8`` the first round begins 13 slots after a span ends, so a
sample taken just before the reset falls and flushed with the FIFO is not
probed. Its loss would cost the packet of that span, which the rule for an
``smp`` reset does not allow. ``restart_edge`` presents one sample to an idle
port at each restart, not a stream, and takes the margin on the assumption
that a sample taken at one edge is taken at every later one. Its stops are of
one length, and the first edge taken after a ``core`` stop that fills the
FIFO depends on the core's pop schedule, which the run does not set.

At 10 ns ``restart_edge`` reaches its phases by restarting ``smp_clk`` at its
source, so every probe there follows a source stop, and in a ``core`` probe a
retune of ``smp`` comes just before the ``core`` stop. After the restart the
``smp_clk`` edges move by only 6 ps at each edge against ``core_clk``, while
at 12 ns they move on by 2.006 ns at every edge and come back to the phase
every six edges. The crossings after a restart therefore meet ``core_clk`` at
other phases at the two periods. At 10 ns the edge at the phase starts only at
the four points given above, in turn, so the edges tried for one stop are
tried at different points of the window. Where the edge lies in the window
moves the first edge taken. A bench that started every edge 0.25 ns into the
window, before the review of :doc:`design_review`, took the first sample of
the ``core`` stop that overfills the FIFO at edges 5 and 6 at 10 ns, against
7 and 5 with the four start points. The phases probed at 10 ns are those chosen at
12 ns, and whether they give the latest and the earliest first edge at 10 ns
is not shown.

``rec_lost`` places each fall at two phases against ``core_clk``, 1.5 ns after
an edge and 1.5 ns before the next, and its ``rec_clk`` offsets are only those
that the drift of the clocks gave. At 10 ns that drift is 2 ps in each
``rec_clk`` cycle, against 4.002 ns at 12 ns. The bench keeps every fall at
least 1 ns from a ``rec_clk`` edge. In the runs of release 3.1 every fall came
at least 6.3 us after the latest beat taken on the port and at least 1.39 ns
from a ``rec_clk`` edge. The interface leaves a beat in doubt only at the
``rec_clk`` edge at which the reset falls, and no reset comes close to a beat,
so a packet whose last beat was taken just before the fall, which must not be
counted, is not probed. An earlier statement of the rule allowed such a packet
to be counted within 24 ns of the fall, and the margin covers that too. Every
``rec`` reset falls with ``core`` running, none during a ``core`` stop or
reset or its flush, and none while another ``rec`` flush is in progress. The
case with the port idle is reached only by stopping ``rec``, so a whole packet
that is committed but not yet seen by the running ``rec`` side is not probed.
The cases hold the port at beats 1, 2, 3, 5, 11 and 13, so beat 10, at which a
whole packet just fits behind, is not tried. Whether a waiting packet is whole
or being copied is inferred from the room in the FIFO and the measured copy
time, which comes from three packets, and the packet that each flush lost is
not identified at the ports. ``LOST`` is read from the 10th ``core_clk`` edge
on, so the time by which it has risen is checked only to within the read. Of
20 packets only three are delivered whole after the resets. In the clock
monitor build the FIFO monitors watch the pointers during the run, but it
requires no count of flushes from them. The unit testbench
``stream_fifo_tb.sv`` places resets at exact phases against the count and
leaves two cases as listed misses (SF1 and SF2 in :doc:`design_review`).
