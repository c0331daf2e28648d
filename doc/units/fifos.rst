Crossing FIFOs and port shells
==============================

Two FIFOs carry data between asynchronous domains. The sample FIFO
(``u_sample_fifo``) takes samples from the ``smp`` domain to the ``core``
domain, and the stream FIFO (``u_stream_fifo``) takes decoded packets from
the ``core`` domain to the ``rec`` domain, where the AXI4-Stream master
(``u_axis``) sends them. Both FIFOs hold 16 words in registers of the writing
domain, with 5-bit Gray pointers (four address bits and a wrap bit). The
sample input register and the AXI4-Stream output register are port shells on
the ungated clock of their domain (see :doc:`clocking`).

Sample FIFO
-----------

Ports
~~~~~

================  ===  =====  ==================================================
port              dir  width  meaning
================  ===  =====  ==================================================
``smp_clk_free``  in   1      ungated ``smp`` clock, for the sample input register
``smp_clk``       in   1      gated ``smp`` clock, for the write side
``smp_rst_n``     in   1      ``rst_n`` of ``u_clkctl_smp``
``smp_running``   in   1      ``running`` of ``u_clkctl_smp``
``sample_valid``  in   1      top-level port
``sample_i``      in   12     top-level port
``sample_q``      in   12     top-level port
``sample_chan``   in   3      top-level port
``core_clk``      in   1      gated ``core`` clock, for the read side
``core_rst_n``    in   1      ``rst_n`` of ``u_clkctl_core``
``fifo_valid``    out  1      a word is shown
``fifo_data``     out  28     {gap, chan[2:0], i[11:0], q[11:0]}
``fifo_pop``      in   1      removes the word shown; ignored without
                              ``fifo_valid``
================  ===  =====  ==================================================

Operation
~~~~~~~~~

The sample port has no ready. A sample is taken into the input register at an
edge of ``smp_clk_free`` when ``sample_valid``, ``smp_running`` and room in
the FIFO are present and no flush is in progress. Otherwise it is dropped.
The word in the input register is written at the next edge of ``smp_clk``,
which ``smp_running`` guarantees to pass the gate. Room is judged with that
word counted, so the FIFO takes exactly 16 words into a stalled reader,
even from samples on consecutive edges.

A flag ``gap_pending`` is set by a dropped sample, by every cycle in which
``smp_running`` is low (a stop or a reset of ``smp``) and by every cycle of a
flush. It is cleared when a sample is taken, and that sample carries the gap
flag. The first sample after every ``smp`` stop therefore carries the flag,
whether or not a sample was dropped, and so does the first sample after any
reset.

The read side shows the word at its read pointer on ``fifo_data`` while the
synchronized write pointer differs from it. ``fifo_data`` is read straight
from the write-side registers. The word is stable for at least two
``core_clk`` cycles before its pointer arrives, and the path is a crossing
that the constraints must bound.

At the sustained rate of one sample every 200 ns and one pop every 16 core
cycles (192 ns), the FIFO stays nearly empty. Its 16 words cover a core stop
of 3.2 us before samples are dropped.

Stream FIFO
-----------

Ports
~~~~~

================  ===  =====  ===================================================
port              dir  width  meaning
================  ===  =====  ===================================================
``core_clk``      in   1      gated ``core`` clock
``core_rst_n``    in   1      ``rst_n`` of ``u_clkctl_core``
``sf_wr_en``      in   1      the copier writes a word while ``sf_wr_ready``
``sf_wr_data``    in   41     {tuser, tid[2:0], tlast, tkeep[3:0], tdata[31:0]}
``sf_wr_ready``   out  1      a word can be written
``sf_abort``      out  1      one-cycle pulse: the ``rec`` side was reset
``sf_lost``       out  1      1.3: one cycle for each packet lost on the port or
                              in the FIFO at a ``rec`` reset
``rec_clk``       in   1      gated ``rec`` clock
``rec_rst_n``     in   1      ``rst_n`` of ``u_clkctl_rec``
``rec_valid``     out  1      a word of a committed packet is shown
``rec_data``      out  41     the word, in the format of ``sf_wr_data``
``rec_pop``       in   1      removes the word shown
``rec_clk_free``  in   1      1.3: ungated ``rec`` clock
``port_valid``    in   1      1.3: ``m_axis_tvalid``
``port_ready``    in   1      1.3: ``m_axis_tready``
``port_last``     in   1      1.3: ``m_axis_tlast``
================  ===  =====  ===================================================

Operation
~~~~~~~~~

The core side writes a word at every edge with ``sf_wr_en`` and
``sf_wr_ready``. A word with ``tlast`` (bit 36) commits its packet, which
advances a 2-bit Gray count of committed packets that is passed to the
``rec`` side. The ``rec`` side counts the packets it has sent to their last
word and shows words only while the two counts differ. A packet is therefore
read only when it is whole in the FIFO, and the ``rec`` side needs no copy of
the write pointer. The read pointer is passed back to the core side for the
full test.

At most two packets are committed and not yet sent: one being sent with at
least one word left, and one waiting. A third would need 1 + 2 x 13 = 27
words. A difference of at most two is unambiguous in a 2-bit count. The
assertion ``count_not_behind`` checks that the count never appears to run
behind.

Words are read straight from the core-side registers into the AXI4-Stream
output register. A word is stable for at least two ``rec_clk`` cycles before
its packet count arrives, and the path is a crossing that the constraints
must bound.

Flush after a reset
-------------------

Each FIFO is flushed when either of its domains is reset. Each side has a
``fifo_flush`` block with two levels that cross to the other side through
``sync_2ff``: ``request``, set asynchronously by the side's own reset and held
until the answer is seen, and ``done``, the answer to the other side's
request, held for as long as the request is seen. A side's reset also clears
its ``done`` at once and holds it low, and ``done`` rises only at an edge of
the side's own clock at which the other side's request is seen. While a side
requests, waits for the other side's answer to fall, or answers, it holds its
pointers and counts at zero and takes no word (``clear``). Every flush is
therefore a full four-phase handshake, and both sides start again from zero.

A side whose clock is stopped answers nothing until its clock runs, so the
running side stays in flush until then. A side that is reset while it answers
the other sees the request again after its reset and answers it again. An
answer given before that reset can still end the request at the first or
second edge of the requesting side's clock after the reset, while it is in the
synchronizer. After those two edges only a new answer ends the request. The
handshake completes in any order of resets, and no request is lost.

A reset of one side clears its pointer asynchronously, and the other side,
still running, may sample the pointer while it changes. The running side
never acts on such a sample, because the reset reaches it first. The request
passes two synchronizer stages and the pointers and packet count pass three
(``fifo_sync_3ff``), and the running side masks its pointer compare as soon as
the request arrives. The running side thus sees the flush only at its own
clock edges, and none of its registers changes between them.

========================  =====================================================
reset                     sequence
========================  =====================================================
``smp`` alone             The core side flushes and hides every word. The next
                          sample taken carries the gap flag.
``core`` alone, sample    The ``smp`` side flushes and drops samples until the
FIFO                      handshake ends. The next sample taken carries the gap
                          flag.
``core`` alone, stream    The ``rec`` side first sends the rest of a packet it
FIFO                      has started, reading its words without the packet
                          count, then flushes and answers. ``sf_wr_ready``
                          stays low until the answer has come and gone.
``rec`` alone             ``tvalid`` falls and a packet in progress is cut off.
                          The core side gives ``sf_abort``, flushes and holds
                          ``sf_wr_ready`` low until the handshake ends.
========================  =====================================================

``sf_abort`` is the first cycle in which the core side sees a ``rec`` request.
If a ``core`` reset overlaps a pending ``rec`` request, ``sf_abort`` is given
again after the ``core`` reset. The copier must therefore count a packet as
lost only when it has written part of one.

Packets lost to a ``rec`` reset
-------------------------------

Release 1.3 counts in ``LOST`` every packet that a ``rec`` reset keeps from
leaving whole (:doc:`../interface`). Every packet that the port takes is
committed, so at the reset the packets that are committed but not yet taken
to their last beat are the packet cut off on the port, including one whose
last beat is presented and not taken, and the whole packets waiting. The core
side already counts the committed packets (``commit_bin``). The ``rec`` side
counts the packets taken to their last beat, and the difference of the two
counts is the number lost. It is at most two, one on the port and one
waiting, so two bits suffice, as for the committed count.

The read pointer cannot serve, because the reset clears it at once, and the
read pointer, ``m_axis_tvalid`` and ``m_axis_tlast`` change at the same
``rec_clk`` edge at a packet boundary, so separate crossings of them would
not be sampled together. The ``rec`` side therefore keeps a 2-bit Gray count
of the last beats taken on the port, ``taken_gray``. It runs on
``rec_clk_free``, because a presented beat is taken even while the domain is
stopped. It has no reset, so it stops at the reset with its last value, and
it is cleared only while the ``rec`` side clears for a reason other than its
own request, that is once its request has ended or while it answers a
``core`` flush. A beat still presented when the count is cleared can only be
the last beat of the packet that the ``rec`` side has just finished, and it
is counted as -1, so that the count is 0 once that beat is taken after the
flush. The power-up flush clears the count before the first packet.

=======================  ======================================================
register                 function
=======================  ======================================================
``taken_gray[1:0]``      ``rec`` side, packets taken to their last beat since
                         the last flush
``taken_gray_sync``      core side, ``taken_gray`` through two stages
``commit_held[1:0]``     ``commit_bin``, held from ``sf_abort`` until the count
                         is formed
``core_open_q[3:0]``     the core side was out of flush in each of the last
                         four cycles, 0 after reset
``abort_delay[1:0]``     ``sf_abort`` of a ``rec`` reset that met no flush of
                         the core side, delayed by one and two cycles
``lost_pending[1:0]``    packets still to be counted
=======================  ======================================================

``commit_bin`` is cleared at the end of the ``sf_abort`` cycle, so
``commit_held`` follows it in every cycle but the two after that edge. The
core side subtracts the synchronized count from ``commit_held`` and loads the
difference into ``lost_pending`` two cycles after ``sf_abort``.
``lost_pending`` then gives one pulse a cycle on ``sf_lost`` until it is
empty, and the copier ORs ``sf_lost`` into its registered ``ev_lost``, which
still counts the packet being copied at the ``sf_abort`` edge. The two never
coincide, because ``lost_pending`` is loaded two cycles after that edge. No
word is written from the ``sf_abort`` cycle on, so no packet is committed
after ``commit_held`` has taken its last value at that edge.

The sample follows the port. Let E be the core edge that ends the
``sf_abort`` cycle. The request passes two stages, so its first stage took it
high at E-2, and the request had risen before E-2 or within that stage's
aperture. A beat is taken only while ``m_axis_tvalid`` is high, and the reset
clears ``m_axis_tvalid`` from the same reset net as the request, so the last
increment of the count comes at the latest at the ``rec_clk`` edge at which
the request rises, plus the skew of that net. The first stage of the count's
synchronizer takes the sample at E, two core cycles (24 ns) later. That covers
the crossing delay of at most one core period that the constraints allow and
the skew, so both bits are settled and final. The ``rec`` side clears the
count only after its request has ended, which is after the core side's
answer at E, so after the sample. A ``rec`` reset counts only once the core side
has been out of flush for four cycles in a row (``core_open_q``). A second
``rec`` reset that falls before the first request has been seen to fall, or
less than a ``rec_clk`` period after it, would find the count not yet cleared,
and the core side sees its request at most a few cycles after it left the
previous flush, so the four cycles cover it with about 16 ns to spare. The
skew of the reset net between the request register and ``m_axis_tvalid`` is
bounded by the ``rec`` reset release figure of the layout checks (1.3 ns at ss
in release 1.2), far below the 12 ns that the sample allows.
The same holds while either domain is
stopped, because the edges from E-2 on are edges of the running core clock,
and a stopped ``rec`` clock leaves the count unchanged.

A ``rec`` reset that meets a flush of the core side counts nothing
(``core_open_q``). After a ``core`` reset ``commit_bin`` is zero while the
``rec`` side may still be finishing its started packet, so the difference
would be wrong. Such a reset is covered by the rule of the ``core`` reset,
which has cleared ``LOST``. A second ``rec`` reset during the handshake of the
first changes nothing, because the core side stays in flush and ``sf_abort``
is given once per handshake.

AXI4-Stream master
------------------

=================  ===  =====  =================================================
port               dir  width  meaning
=================  ===  =====  =================================================
``rec_clk_free``   in   1      ungated ``rec`` clock
``rec_rst_n``      in   1      ``rst_n`` of ``u_clkctl_rec``
``rec_running``    in   1      ``running`` of ``u_clkctl_rec``
``rec_valid``      in   1      from ``u_stream_fifo``
``rec_data``       in   41     from ``u_stream_fifo``
``rec_pop``        out  1      to ``u_stream_fifo``
``m_axis_*``       out         top-level ports, as in :doc:`../interface`
``m_axis_tready``  in   1      top-level port
=================  ===  =====  =================================================

The output register loads a word when ``rec_running`` and ``rec_valid`` are
high and the register is empty or its beat is taken in the same cycle. The
pop reaches the gated FIFO side at the same edge, which ``rec_running``
guarantees to pass the gate. A presented beat stays unchanged until
``m_axis_tready``, also while the domain is stopped. No new beat is loaded
while it is stopped or in reset. ``m_axis_tvalid`` is cleared by the reset.

Clock gates
-----------

Each memory word of the stream FIFO has a gate of its own, enabled by a
write at that word, so a word is clocked once for every word written. The
output register of the stream master runs on the free clock of its domain and
is gated by ``rec_pop``. The sample FIFO has a gate for each of its 16
memory words (``g_memory[i].u_cg_memory``), enabled by a write at that word,
and one for its input register (``u_cg_in_word``), enabled by ``accept``.
The pointers, their synchronizers, the flush handshakes,
``taken_gray`` and the rest of the LOST count stay ungated (see
:doc:`../power`). Every gate takes ``scan_en`` as its test enable, which opens
it during scan shift.

=============================================  ===================================================  =======
instance                                       enable                                               flops
=============================================  ===================================================  =======
``u_stream_fifo.g_memory[0..15].u_cg_memory``  ``write`` at word i (``core_clk``)                   16 x 41
``u_axis.u_cg_beat``                           ``rec_pop`` (``rec_clk_free``)                       41
=============================================  ===================================================  =======

Crossings
---------

==================================  ============  ======  =====================
signal                              direction     stages  scheme
==================================  ============  ======  =====================
sample FIFO ``wr_gray``             smp to core   3       Gray pointer
sample FIFO ``rd_gray``             core to smp   3       Gray pointer
stream FIFO ``rd_gray``             rec to core   3       Gray pointer
stream FIFO ``commit_gray``         core to rec   3       Gray count
stream FIFO ``taken_gray``          rec to core   2       Gray count, read
(release 1.3)                                             only after
                                                          ``sf_abort``
``request``, ``done`` of each       both ways     2       level handshake
``fifo_flush``
sample FIFO ``memory`` to           smp to core   none    FIFO word, selected
``fifo_data``                                             after the pointer
stream FIFO ``memory`` to           core to rec   none    FIFO word, selected
``rec_data``                                              after the count
==================================  ============  ======  =====================

The last two are paths of data that is held while it is read. They need a
maximum delay of one period of the reading clock, with the hold check cut.

Unit tests
----------

The testbenches in ``tests/units/clocking/`` join ``clkctl`` instances, with
the kit cell models, to each FIFO. ``make -C tests/units/clocking`` runs them
in the simulator and in Verilator.

``sample_fifo_tb.sv`` sends samples that carry a sequence number and checks
each word taken for order, the channel tag, the gap flag on every word after
lost samples or after a stop or reset, and the absence of the flag otherwise.
It also watches the pointers and handshake registers of each side and fails
when one changes between the edges of its own clock while its own domain is
out of reset. It covers steady flow, a core stop that overflows the FIFO, an
``smp`` stop with and without samples offered, a burst on consecutive edges
into a stalled reader, long and 2 ns resets of each domain under load, a reset
of each domain while the other is stopped, and overlapping resets in both
orders. A checker of the flush handshake on both sides requires the rules of
the section above: the request high and the answer low while a side is in
reset, an answer only while the request is seen, a request that ends only on
an answer given after the other side's latest reset, and ``clear`` with the
pointers at zero while a side requests, waits or answers. Six overlapping
reset cases, each at four release phases, offer a sample at every edge and
log the ``smp_clk`` edge of the first sample taken.

Every word taken is also compared with the word put in. The testbench
records each sample at the ``smp_clk_free`` edge that accepts it, with the gap
flag pending then, and a word taken must equal the oldest word recorded. A
flush is the only way for the FIFO to lose a word that it has accepted, so a
taken word may pass over recorded words only when it carries the gap flag and
a flush of either side began after they were put in. A data case at the end
sends words that toggle every bit: 16 sweeps of a walking one and of a
walking zero over the 27 bits of channel, I and Q, then random words. A sweep
of 27 words moves each bit on by 11 of the 16 entries, so the sweeps place
each bit alone at 1 and alone at 0 in every entry. The words then pass a core
stop that fills the FIFO, 32 ``smp`` stops, six resets into a full FIFO (long
and 2 ns resets of each side, and overlapping resets) and a reset of each side
while it is stopped. After each step every word put in since the last flush
must have been taken, and at the end every entry must have shown each of its
28 bits at 0 and at 1, the gap flag included.

``stream_fifo_tb.sv`` writes 13-word packets through the copier of the
decoder (``rs_copier``) and receives them with random ``tready``. It checks
every beat, whole packets in order, a cut packet only after a ``rec`` reset,
beats held until ``tready``, and that output resumes after every event. It
watches the registers of each side as the sample FIFO testbench does. It
covers steady flow, a ``rec`` stop with a beat presented, a ``core`` reset
with a started packet stalled, a ``rec`` reset during copy-out, a ``rec``
reset while a ``core`` reset waits for the started packet, four other orders
of resets, a reset of each domain while the other is stopped, and a core stop.

At every ``rec`` reset the testbench compares the rise of ``LOST`` with the
rule of release 1.3 (:doc:`../interface`) and prints a ``MISS`` line for a
case that breaks it. The cases are:

* the last beat taken 1 ns, 1 ps and 0 before and after the fall of the
  reset, and the first beat of a packet at the same offsets,
* a ``rec`` reset during a core stop, with a copy behind and with a whole
  packet behind,
* ``core`` and ``rec`` resets overlapping in both orders, 30 ns and 300 ns
  apart,
* a ``rec`` reset while the core side flushes, and 1, 3 and 20 core cycles
  after the flush ends, the first with a copy started at its end as well,
* two ``rec`` resets 40 ns and 100 ns apart, and one at the end of the
  first one's request,
* reset pulses shorter than a ``rec_clk`` cycle (2 ns and 0.5 ns).

After a flush the testbench expects a ``rec`` reset that falls before the
second ``core_clk`` edge out of flush to count only a packet being copied,
as the interface gives. ``flush end +1`` falls 13.5 ns after the flush ends
and counts nothing, ``flush end +3`` and ``flush end +20`` count the presented
last beat, and ``flush end +1 copy`` counts the abandoned copy through the
copier. The make target also accepts cases listed as misses in its
``Makefile``, and none are listed.

``make -C tests/units/clocking stream-fifo-bad`` runs the testbench on seven
bad copies of the stream FIFO in ``tests/cases/stream_fifo/`` and requires
each to fail in the cases listed for it:

=========================  ==================================================
copy                       change
=========================  ==================================================
``taken_reset``            ``taken_gray`` cleared by the ``rec`` reset
``taken_presented``        a packet counted as taken once its last beat is
                           presented
``taken_next_beat``        a packet counted at the beat after its last beat
``no_open_window``         a ``rec`` reset counted however soon it follows a
                           flush of the core side
``short_open_window``      one cycle out of flush instead of four
``no_held_beat``           a last beat still presented at the clear not
                           counted as -1
``single_pulse``           at most one ``sf_lost`` pulse a reset
=========================  ==================================================

The counts of ``sample_fifo_tb`` are those of ``make -C tests/units/clocking``
with the word comparison and the data case, on the RTL of the r17 sign-off
(commit 5472391). Those of ``stream_fifo_tb`` come from the same target on
commit 18e7f58.

==================  ============================  =============================
testbench           simulator                     Verilator
==================  ============================  =============================
``sample_fifo_tb``  5759 checks passed,           5759 checks passed,
                    2026 sequence words taken,    2026 sequence words taken,
                    1989 data words offered, 16   1989 data words offered, 16
                    of 16 entries with every bit  of 16 entries with every bit
                    at 0 and at 1                 at 0 and at 1
``stream_fifo_tb``  1927 checks passed, none      1905 checks passed, none
                    failed, 242 packets, 35       failed, 242 packets, 35
                    ``rec`` resets                ``rec`` resets
==================  ============================  =============================

The stream testbench counts differ between the simulator and Verilator
because ``tready`` is random and the two draw different sequences. The
testbenches were seen to fail on changed copies of the RTL:

* a core read pointer cleared asynchronously by the ``smp`` reset,
* a ``rec`` read pointer cleared asynchronously by the ``core`` reset,
* a gap flag set only by dropped samples,
* a flush request that falls after one cycle instead of being held until its
  answer,
* the answer of the ``smp`` side without its reset (mutant 25 of the
  sign-off, ``make -C tests/units/clocking mutant-25``),
* bit 14 of sample FIFO entry 14 read as 1 (mutant 13 of the draw on commit
  2abc08e, ``make -C tests/units/clocking mutant-13``), which fails the word
  comparison and the check of entry 14 in the data case,
* a taken sample dropped before it is written, with the gap flag on the next
  one (tried once by hand, no make target), which fails the word comparison
  as a word lost without a flush.

Metastability is not simulated, and a pointer that is sampled while it changes
is not modelled.
