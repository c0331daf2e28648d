Bearberry-FLRX specification
============================

Bearberry-FLRX decodes eight LDACS forward-link channels from one interleaved
sample stream and sends the decoded bytes to a recorder over AXI4-Stream. It is
one flat block (``flrx``) in sky130hd with ten SRAM macros, closed at 83.3 MHz
(12.0 ns) on ``core_clk``. Ports and registers are specified in
:doc:`interface`. This document fixes the signal format, the pipeline, the unit
boundaries, the memories, the clocking and the floorplan.

Signal format
-------------

Each channel carries OFDM symbols of 75 samples at 625 kS/s: a cyclic prefix of
11 samples and a 64-point body. Subcarrier ``k`` (-32 to 31) is FFT bin
``k mod 64``. The receiver's FFT window starts two to five samples (usually
three) ahead of the body, inside the cyclic prefix, so every bin carries a
linear phase slope across subcarriers that the tracker removes.

Used subcarriers
~~~~~~~~~~~~~~~~

Fifty subcarriers are used, ``k`` = -25 to -1 and 1 to 25. In every symbol the
eight pilot subcarriers are ``k`` = -24, -16, -8, -2, 2, 8, 16, 24 and carry the
value +1. The other 42 used subcarriers carry data. Pilots and data have unit
average power.

Frame
~~~~~

A frame is two synchronization symbols followed by ``D`` data symbols, where
``D`` is the channel's configured frame length (2 to 63). Frame symbol 0 (S1)
carries a fixed QPSK sequence on every used subcarrier and the pilots.
Frame symbol 1 (S2) carries energy on even subcarriers only, so its body
consists of two equal 32-sample halves, and it also carries the pilots (which
are on even subcarriers). Frames follow each other back to back. A
transmission ends with the two synchronization symbols of a frame that has no
data, so that the receiver can finish the last two data symbols.

The exact S1 and S2 sequences are given in the reference model and are
reproduced as constants in the RTL.

Coding
~~~~~~

Each codeword is RS(60,50) over GF(2^8), shortened from RS(255,245), with the
field polynomial x^8 + x^4 + x^3 + x^2 + 1 and the generator
g(x) = (x - a^0)(x - a^1)...(x - a^9). The 50 data bytes come first, then the
ten parity bytes. The first byte sent is the coefficient of x^59.

The 60 bytes are split into four blocks of 15 bytes. Each block is encoded on its
own by the K = 7, rate 1/2 convolutional code with generators 171 and 133
(octal), starting in state 0, bytes MSB first, followed by eight zero bits. A
block is therefore 128 trellis steps and 128 coded bit pairs. For an input bit
``b`` and the previous six bits in ``state`` (most recent in bit 5), the
register is ``r = b << 6 | state``; the pair is ``c0 = parity(r & 0o171)`` and
``c1 = parity(r & 0o133)``, and the next state is ``r >> 1``.

Interleaving
~~~~~~~~~~~~

Within a block, the pair of trellis step ``t`` is sent as the block's
``bitrev7(t)``-th pair. Blocks follow each other without gaps through the data
subcarriers of a frame, in ascending ``k`` within a symbol and symbol by symbol.
At a frame start the block sequence restarts, and so does the codeword: a
partial codeword left at the end of a frame is padding and is discarded by the
receiver. Unused capacity at the end of a frame carries PRBS7 bits
(x^7 + x^6 + 1, started from the all-ones state at every frame), two bits a pair.

Mapping
~~~~~~~

A subcarrier takes one pair (QPSK), two pairs (16-QAM) or three pairs (64-QAM),
in order, as the bits ``b0 b1 ...`` (``c0`` of the first pair first). The first
half of the bits selects the in-phase level, the second half the quadrature
level, each with the per-axis Gray code below. Levels are scaled by 1/sqrt(2),
1/sqrt(10) and 1/sqrt(42).

============  =========================================================
modulation    per-axis bits to level
============  =========================================================
QPSK          0: +1, 1: -1
16-QAM        first bit sign (0 positive), second bit 0: 3, 1: 1
64-QAM        first bit sign (0 positive), next two bits 00: 7, 01: 5,
              11: 3, 10: 1
============  =========================================================

A soft value (LLR) is four bits, two's complement, -7 to +7. A positive value
favours bit 0, a negative value bit 1, and the magnitude is the confidence.

Throughput and sizing
---------------------

The core takes one sample every 16 cycles, 5.21 MS/s against the 5 MS/s that
the channelizer delivers, so the sample FIFO drains 4% faster than it fills.
A symbol of one channel lasts 75 x 8 x 16 = 9,600 core cycles when all eight
channels share the stream, and 1,200 cycles when one channel has the whole
stream.

Each channel rotates four window slots. Stage-one results of symbol ``s + 1``
are written from its sample 43 on (11 samples of prefix and 32 of delay), so
the slot of ``s - 3`` must be free 43 samples after symbol ``s`` completed.
With the eight channels sharing the stream that is 43 x 8 x 16 = 5,504 cycles
for eight channel-symbols, 688 cycles each. The FFT needs 5 x 32 butterflies
at one butterfly per two cycles, 320 cycles plus its pipeline, and the tracker
the rest.

With 42 data subcarriers a data symbol carries 42, 84 or 126 coded pairs at
QPSK, 16-QAM or 64-QAM, against 128 pairs a block. One channel completes at
most one block a symbol, so the heaviest load is eight symbol-aligned
channels at 64-QAM completing eight blocks in one symbol period of 9,600
cycles. At N add-compare-select units a block takes 128 x 64 / N cycles:
8,192 for eight blocks at N = 16, 4,096 at N = 32. The decoder is sized at
N = 16 or more so that it also carries the 144 pairs a symbol of a grid with
48 data subcarriers, which completes two blocks of every channel in one
symbol (16 blocks, 8,192 cycles at N = 16 against about 15,000).

A codeword is 512 pairs, so a frame of ``D`` data symbols carries
``floor(D x 42 x m / 2 / 512)`` codewords at ``m`` bits a subcarrier.

Memories
--------

========================  =====================================  ===============  ===========================================
instance                  macro                                  ports used       content
========================  =====================================  ===============  ===========================================
``psync_ram``             ``sky130_sram_1kbyte_1rw1r_32x256_8``  0                eight channels x 32 derotated samples
``window_ram0`` to ``3``  ``sky130_sram_2kbyte_1rw1r_32x512_8``  0 write, 1 read  eight channels x 64 bins, one slot each
``deint_ram0``, ``1``     ``sky130_sram_1kbyte_1rw1r_8x1024_8``  0 write, 1 read  eight channels x 128 LLR pairs
``survivor_ram0``, ``1``  ``sky130_sram_1kbyte_1rw1r_32x256_8``  0                128 steps x 64 decisions
``rs_ram``                ``sky130_sram_1kbyte_1rw1r_32x256_8``  0                eight codeword slots, 128-word output queue
========================  =====================================  ===============  ===========================================

Each macro stands behind a wrapper (``sram_256x32``, ``sram_512x32``,
``sram_1024x8``) that ties an unused port inactive and holds the read-capture
register. The macro registers its inputs on the rising edge and gives read
data after the falling edge, so a read has the low phase of the core clock
(6 ns in the 83.3 MHz grade, 5 ns in the 100 MHz grade), less the macro's own
delay, to reach the capture register. The capture register is
placed at the macro's data pins and takes data only in the cycle after a
read. Nothing is computed before it. Reads of locations not yet written in
the current frame are never used. The SRAMs have typical timing views only,
so every figure that depends on them is an estimate.

Clocking and resets
-------------------

The block comes in two speed grades on one layout. The layout is built for
the 100 MHz grade, and the 83.3 MHz grade is signed off on the same layout.

=============  ==================  ==================  ==================================
clock          83.3 MHz grade      100 MHz grade       relation
=============  ==================  ==================  ==================================
``core_clk``   12.0 ns, 0.36 ns    10.0 ns, 0.30 ns    main clock
``cfg_clk``    24.0 ns, 0.72 ns    20.0 ns, 0.60 ns    ``core_clk`` / 2, edges aligned
``smp_clk``    50.0 ns, 1.50 ns    50.0 ns, 1.50 ns    asynchronous
``rec_clk``    20.0 ns, 0.60 ns    20.0 ns, 0.60 ns    asynchronous
``scan_clk``   40.0 ns, 1.20 ns    40.0 ns, 1.20 ns    scan shift and capture only
=============  ==================  ==================  ==================================

Each entry gives the period and the setup uncertainty, which is 3% of the
period. Hold uncertainty is 50 ps. Each domain has a scan mux, one root gate
and its own reset synchronizer (see :doc:`units/clocking`). A domain can be
stopped, reset and restarted while the others run, and the crossing FIFOs
return empty and coherent on both sides (see :doc:`units/fifos`). The clock
budgets are the same in both grades, except where a cycle is named:

=====================================  ==============================================
budget                                 value
=====================================  ==============================================
skew within a domain                   0.6 ns, free-running branch included
insertion delay                        3.5 ns at most, mux and root gate included
``scan_clk`` in shift and capture      every register is in its domain: insertion
                                       3.5 ns from the ``scan_clk`` port, and the
                                       spread over all registers within 0.6 ns
reset release                          within one cycle of the domain at ss: core
                                       12 ns in the 83.3 MHz grade, 10 ns in the
                                       100 MHz grade
stop                                   clock held low within six cycles of the request
restart                                no pulse shorter than 45% of the period
=====================================  ==============================================

The layout keeps a margin of 1.1 within the clock budgets: core insertion at
most 3.35 ns, ``scan_clk`` insertion from its port at most 3.4 ns, and a spread
of at most 0.6 ns over every register in shift.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers.

==================  ======  ======  ======  ===================================  ===================================
interface           clock   input   output  inside, 83.3 MHz grade               inside, 100 MHz grade
==================  ======  ======  ======  ===================================  ===================================
sample              smp     20 ns   none    50 - 20 - 1.5 = 28.5 ns              28.5 ns
AXI4-Lite           cfg     10 ns   12 ns   24 - 10 - 0.72 = 13.3 ns in,         20 - 10 - 0.6 = 9.4 ns in,
                                            11.3 ns out                          7.4 ns out
AXI4-Stream         rec     9 ns    9 ns    20 - 9 - 0.6 = 10.4 ns each way      10.4 ns each way
status, ``irq``     core    none    5.4 ns  12 - 5.4 - 0.36 = 6.24 ns,           10 - 5.4 - 0.3 = 4.3 ns,
                                            registered outputs                   registered outputs
scan                scan    40%     40%     40 - 16 - 1.2 = 22.8 ns each way     22.8 ns each way
``scan_en``         scan    40%     none    22.8 ns to the capture edge          22.8 ns to the capture edge
functional, test    scan    40%     none    22.8 ns in; outputs not strobed      22.8 ns in; outputs not strobed
resets, test        scan    50%     none    40 - 20 - 1.2 = 18.8 ns to the       18.8 ns to the next rising edge
                                            next rising edge
==================  ======  ======  ======  ===================================  ===================================

The port delays are the same in ns in both grades, because the wiring outside
the block does not speed up with the core clock. The scan rows hold in shift
and capture.

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output drives
20 fF. Stop requests are asynchronous and are bounded by a maximum delay.
In scan test (rows scan to resets) every port is timed on ``scan_clk``.

Timing of the 100 MHz grade
---------------------------

The layout of release 2.2, timed at 10 ns, misses setup at ss on 526 of
26,411 endpoints (worst -1.035 ns, run r25). Every failing endpoint lies on
a path between registers, and the same netlist placed and repaired with the
10 ns constraints meets 10 ns (run r25). The misses come from a layout sized
and repaired for 12 ns, not from logic deeper than the cycle, so the grade is
reached by running synthesis, placement, the clock stage and repair with the
10 ns constraints. The function, the schedule within a sample's 16 cycles and
the RTL are those of release 2.2. No path has a multicycle exception.

=============================  =========================================  ==========================================
path class                     cause                                      fix
=============================  =========================================  ==========================================
inside a unit                  cells sized for 12 ns; the psync           synthesis and repair at 10 ns; the psync
                               frequency update is a 16-bit ripple add    add is split (low byte and carry at
                               from the CORDIC angle                      phase 7, high byte at phase 8) if its
                                                                          slack at ss falls below +0.3 ns
between units                  as above (tracker to eqdemap)              as above
SRAM read into capture         half cycle, 5 ns low phase                 none needed (above +2 ns, estimate)
into an SRAM                   address and data fan-out                   none needed
bank gate enables              the reset term of the enable               the planned reset tree
reset recovery                 the core reset reached its pins through a  a planned buffer tree from the
                               chain of repair's repeaters                synchronizer, built in the clock stage
ports                          budgets in ns are unchanged                none needed
=============================  =========================================  ==========================================

The add-compare-select recursion of the Viterbi decoder stays at one cycle.
The core reset is distributed by a tree of leaf buffers (40 pins at most in
120 um tiles), branch buffers (16 leaves at most in 480 um tiles), trunk
buffers and a root, fed by one inverter at the synchronizer's scan mux. The
clock stage builds it after removing the repeaters that placement put on the
reset net, and keeps it out of repair, which otherwise takes it apart. The release is judged by the recovery check
at every flop and the enable check at every bank gate, each with
non-negative slack at ss. The other domains' resets reach fewer than
64 asynchronous pins and are buffered by repair.

Scan test
---------

Every register is a scan flop on one of eight chains, each bank and SRAM
port clock gate takes ``scan_en`` as its test enable, and the four root gates
take ``scan_mode``. The tester holds ``scan_mode`` at 1 for the whole test.
This selects ``scan_clk`` at the four clock muxes, opens the root gates and
passes the raw resets around the reset synchronizers, so that every register
runs on ``scan_clk``. A pattern is loaded in shift, captured in one cycle and
unloaded in shift while the next pattern is loaded. The test is a stuck-at
test at 25 MHz.

=========  ===========  ===============================  ===================================================
phase      ``scan_en``  ``scan_clk``                     what the block does
=========  ===========  ===============================  ===================================================
shift      1            one pulse a bit, 40 ns period    each chain moves one bit on every rising edge, and
                                                         every bank and SRAM port clock gate is open
capture    0            exactly one pulse, 40 ns period  each flop takes its functional input where its bank
                                                         gate's functional enable is 1, and keeps its value
                                                         where the enable is 0
=========  ===========  ===============================  ===================================================

The chains, in the order of the stitch, are:

=====  ======  ==============  ======================
chain  flops   lockup latches  domain
=====  ======  ==============  ======================
0      2,039   2               ``core``
1 - 3  2,039   0               ``core``
4      2,037   0               ``core``
5      83      1               ``rec``
6      211     1               ``cfg``
7      521     1               ``smp``
=====  ======  ==============  ======================

A load or unload takes 2,039 shift pulses. A lockup latch holds a bit for the
low half of the period where a chain passes from one clock tree to another,
and adds no bit to the chain.

The tester drives the ports as follows. Times count from the rising edge of
``scan_clk`` at the register clock pins, as the port budgets do. The layout
puts that edge 1.0 ns (ff) to 2.9 ns (ss) after the edge at the ``scan_clk``
port, and its limit is 3.4 ns. Referred to the port, an input therefore
changes between 3.5 ns and 16 ns after a rising edge, and ``scan_out`` is
strobed between 27.5 ns after the edge that moved it and the next edge.

===========================  =========================================================================
port                         tester
===========================  =========================================================================
``scan_mode``                1 for the whole test, changed only while every clock is low, because the
                             clock muxes are plain multiplexers
``core_clk`` and the other   held low for the whole test
functional clocks
``scan_in``                  changes at most 16 ns (40%) after a rising edge, and not before it
``scan_en``                  falls after the last shift edge and rises after the capture edge, each
                             time at most 16 ns after the edge and not before it, so that it is
                             stable 24 ns before the capture edge and the first unload edge
``scan_out``                 strobed at least 16 ns before the rising edge that follows the one that
                             moved it
functional inputs            part of each pattern, applied during its load with the timing of
                             ``scan_in`` and held through its capture
stop requests                as the functional inputs. The root gates stay open whatever their value.
functional outputs           not strobed
resets                       released for the whole test, changed only at a falling edge, so that a
                             reset can clear the block before the first pattern
===========================  =========================================================================

Inside the block each input budget leaves 40 - 16 - 1.2 = 22.8 ns after the
setup uncertainty. Because ``scan_en`` is not held in capture, its paths to
every scan enable and test enable are timed for setup to the capture edge and
for hold after the last shift edge. A late or early test enable at a bank gate
adds or drops one pulse for that bank, which these checks exclude. In capture
every path between two registers runs on ``scan_clk``, those between the
functional domains included, and each has its setup and hold check, with no
clock groups. The scan flops' setup and hold checks on the functional input do
not depend on the scan enable in the cell library, so ``shift`` times the
same register paths. Capture adds the paths from ``scan_en``.

The SRAMs run on ``scan_clk`` behind their port gates. In shift the gates are
open, so each macro is clocked at every shift edge with the address, select
and data that the shifting registers present. A scan test therefore never
preserves memory content, and the macros themselves are not tested by the
scan patterns. For pattern generation the macros are black boxes whose
outputs are unknown (X). In capture a port is clocked only where its
functional select is 1. A write then takes place and a read starts, but read
data follow the falling edge, so no capture takes data read in the same
cycle. A read-capture register (``rd_data``) takes the macro output left by
the read of the last shift edge where its enable (a read in the cycle before)
is loaded as 1, and its bits are then unknown. Where the enable is loaded as
0 it keeps its loaded value.

At-speed (transition) capture on the functional clocks is not provided.


Pipeline and unit boundaries
----------------------------

Every core unit runs on the gated core clock with the synchronized core reset.
One sample enters the datapath every 16 core cycles at most. Interfaces below
are named from the producer's side; a pulse lasts one cycle.

Sample FIFO to psync
~~~~~~~~~~~~~~~~~~~~

``fifo_valid`` and ``fifo_data[27:0]`` = {gap, chan[2:0], i[11:0], q[11:0]};
``fifo_pop`` from the psync removes the word shown. The psync pops at most one
word every 16 cycles. ``gap`` marks the first word after one or more lost
samples; the psync then drops lock on every channel.

Configuration to core
~~~~~~~~~~~~~~~~~~~~~

The registers drive ``cfg_chan_en[7:0]``, ``cfg_chan_mod[15:0]`` (two bits a
channel: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 taken as QPSK) and
``cfg_frame_len[47:0]`` (six bits a channel, values below 2 taken as 2). The
psync samples a channel's three fields when it detects that channel's S2 and
keeps them for the frame.

Psync to FFT
~~~~~~~~~~~~

Stage-one writes: ``st1_we``, ``st1_slot[1:0]``, ``st1_addr[8:0]``
({chan, position}), ``st1_data[31:0]`` ({re[15:0], im[15:0]}). At most two
writes in any 16 cycles.

Symbol done, at most one every 16 cycles, once the stage-one writes of symbol
``s`` of a channel are complete: ``sym_done``, ``sym_chan[2:0]``,
``sym_slot[1:0]`` (the slot of ``s``), ``sym_valid[3:0]`` (bit ``i`` set when
the slot of symbol ``s - 3 + i`` holds a symbol transformed since the lock),
and the descriptor of symbol ``s - 2``: ``eq_valid`` (it is a data symbol),
``eq_mod[1:0]`` and ``eq_first`` (it is the first data symbol of its frame).

Slot ``w`` of channel ``c`` is ``window_ram<w>`` at addresses ``c*64`` to
``c*64 + 63``. Symbol ``s`` of a channel uses slot ``s mod 4``, counting every
transformed symbol of the channel.

FFT to tracker
~~~~~~~~~~~~~~

After stage six, bin ``b`` of the slot is at offset ``bitrev6(b)``, as
{re[15:0], im[15:0]}. A subcarrier of complex amplitude ``A`` (in input LSB)
gives a bin of ``8A``, which never overflows. The FFT then raises ``trk_start`` with the symbol-done
fields above (``trk_chan``, ``trk_slot``, ``trk_valid``, ``trk_eq_valid``,
``trk_eq_mod``, ``trk_eq_first``). Until ``trk_done``, the tracker owns the
read port of all four window SRAMs through ``trk_rd_en`` and
``trk_rd_addr[8:0]``, and sees ``win_rd_data0`` to ``win_rd_data3`` one cycle
after each read, and the data is held until the next read. The ``trk_*``
fields are valid from ``trk_start`` until the next job, and ``trk_valid[3:1]``
are set whenever ``trk_eq_valid`` is. The FFT starts no other job before
``trk_done``, and the tracker raises ``trk_done`` once it no longer needs the
slot of ``s - 3``. With the FFT's worst case of about 377 cycles, the tracker
has 311 cycles from ``trk_start`` to ``trk_done``. For the first data symbol of
a frame the slot of ``s - 3`` holds the S2 that was taken before the timing
and frequency were known, so it is left out of the time interpolation.

Tracker to deinterleaver
~~~~~~~~~~~~~~~~~~~~~~~~

``llr_valid``, ``llr_chan[2:0]``, ``llr_pair[7:0]`` ({c1[3:0], c0[3:0]}) and
``llr_first`` (the first pair of a frame), in the order the pairs were sent.

Deinterleaver to Viterbi
~~~~~~~~~~~~~~~~~~~~~~~~

The deinterleaver offers one full partition a channel: ``part_ready[c]``,
``part_ram[c]`` (the SRAM that holds it) and ``part_block[2c+1:2c]`` (its block
index within the codeword). The decoder takes one with ``part_take`` and
``part_take_chan[2:0]``, reads it through port 1 of ``deint_ram0`` or
``deint_ram1`` (``dram_rd_en[1:0]``, ``dram_rd_addr[9:0]``) and frees it with
``part_release``. A block whose partition is still taken when the demapper
needs it is refused whole, its block index still advances, and
``ev_overrun`` is raised. The survivor SRAMs have their own enables, write
enables and addresses, so one can be written while the other is read.

Viterbi to Reed-Solomon
~~~~~~~~~~~~~~~~~~~~~~~

``dec_valid``, ``dec_chan[2:0]``, ``dec_pos[5:0]`` (byte position in the
codeword, 0 to 59), ``dec_byte[7:0]``. Within a block the bytes come in
descending position, at most one every eight cycles, and ``dec_done`` with
``dec_done_chan[2:0]`` and ``dec_done_block[1:0]`` follows the last. Block 0
opens a codeword. The decoder starts no block 0 of channel ``c`` while
``rs_slot_held[c]`` is high, and ``rs_slot_held[c]`` rises no later than the
cycle after ``dec_done`` of the block 3 that completes a codeword.

Reed-Solomon to stream FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sf_wr_en`` and ``sf_wr_data[40:0]`` = {tuser, tid[2:0], tlast, tkeep[3:0],
tdata[31:0]} while ``sf_wr_ready`` is high. A packet is 13 words and is
released to the recorder side when its last word is written. ``sf_abort``
tells the copier that the recorder side was reset. A packet of which at least
one word was written is then abandoned and counted as lost, and one of which
no word was written yet is copied again from its start. No word is written in
a cycle in which ``sf_abort`` is high. From release 1.3 the stream FIFO also
gives ``sf_lost``, one cycle for each packet cut off on the port or flushed
whole, and the copier counts it in ``ev_lost``.

Events to status
~~~~~~~~~~~~~~~~

Pulses ``ev_uncorrectable``, ``ev_dropped``, ``ev_lost``, ``ev_corrected``,
``ev_decoded`` from the Reed-Solomon decoder and copier, ``ev_overrun`` from
the deinterleaver, ``ev_gap`` from the psync, and the lock vector
``lock[7:0]`` from the psync. A dropped codeword raises only ``ev_dropped``,
so ``DECODED`` leaves it out. A refused block counts as a dropped codeword,
because its codeword can no longer complete. ``ev_corrected`` also counts a
codeword whose only corrected bytes were parity.

Units
-----

Each unit has its own page, with its ports, word formats, timing and the
results of its unit bench.

========================  ==================================================
page                      content
========================  ==================================================
:doc:`units/psync`        preamble synchronizer and shared CORDIC
:doc:`units/fft`          FFT stages and window memories
:doc:`units/tracker`      channel tracker, equalizer and demapper
:doc:`units/viterbi`      deinterleaver and Viterbi decoder
:doc:`units/rs`           Reed-Solomon decoder, output queue and copier
:doc:`units/clocking`     clock control, stop handshake, reset synchronizers
:doc:`units/fifos`        crossing FIFOs and port shells
:doc:`units/constraints`  constraints of the three modes
:doc:`units/floorplan`    floorplan, pins, power grid, scan and placement
:doc:`units/clock_tree`   clock trunk and balancing
:doc:`units/backend`      clock trees, routing, fill, ECO and hand-off views
:doc:`units/own_checks`   the project's own checks beside sign-off
:doc:`units/model`        reference model
:doc:`units/cases`        test cases
========================  ==================================================
