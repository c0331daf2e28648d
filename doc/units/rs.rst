Reed-Solomon decoder
====================

The Reed-Solomon unit (``rs_decoder``, instance ``u_rs``) assembles each
channel's codeword from the bytes of the Viterbi decoder, decodes it as
RS(60,50) with t = 5, and queues the 50 data bytes as a packet for the stream
FIFO. All its state sits in ``rs_ram`` (``sram_256x32``, port 0) and in
registers on ``core_clk``, reset by the synchronized core reset.

============================  ==========================================================
module                        function
============================  ==========================================================
``rs_decoder``                block tracking, slot holds, codeword queue, port arbiter
``rs_sequencer``              syndrome reads, correction, copy into the output queue
``rs_syndrome``               ten syndromes by Horner's rule, one byte a cycle
``rs_berlekamp``              inversionless Berlekamp-Massey and the error evaluator
``rs_chien_forney``           Chien search over the 60 positions and Forney's values
``rs_copier``                 output queue to stream FIFO
``rs_gf_mul``                 GF(2^8) multiplier, also used with constant operands
============================  ==========================================================

Ports
-----

=====================  ===  =====  ==============================================
port                   dir  width  meaning
=====================  ===  =====  ==============================================
``clk``                in   1      gated ``core_clk``
``rst_n``              in   1      synchronized core reset, active low
``dec_valid``          in   1      a decoded byte is presented
``dec_chan``           in   3      its channel
``dec_pos``            in   6      its position in the codeword, 0 to 59
``dec_byte``           in   8      the byte
``dec_done``           in   1      all 15 bytes of a block have been given
``dec_done_chan``      in   3      channel of that block
``dec_done_block``     in   2      block number, 0 to 3
``rs_slot_held``       out  8      the channel's slot holds a complete codeword
``ram_en``             out  1      ``rs_ram`` port 0 enable (registered)
``ram_we``             out  1      write (registered)
``ram_wmask``          out  4      byte write mask (registered)
``ram_addr``           out  8      word address (registered)
``ram_wdata``          out  32     write data (registered)
``ram_rdata``          in   32     read data from the wrapper's capture register
``sf_wr_en``           out  1      a word is written to the stream FIFO
``sf_wr_data``         out  41     {tuser, tid[2:0], tlast, tkeep[3:0], tdata[31:0]}
``sf_wr_ready``        in   1      the stream FIFO takes a word
``sf_abort``           in   1      pulse: the recorder side was reset
``sf_lost``            in   1      1.3: one cycle for each packet that the stream
                                   FIFO lost at a recorder reset
``ev_uncorrectable``   out  1      pulse: an uncorrectable codeword was queued
``ev_dropped``         out  1      pulse: a codeword was dropped for lack of room
``ev_lost``            out  1      one cycle for each packet lost: abandoned on
                                   ``sf_abort``, or ``sf_lost`` (1.3)
``ev_corrected``       out  1      pulse: a codeword with at least one corrected byte was queued
``ev_decoded``         out  1      pulse: a codeword was queued
=====================  ===  =====  ==============================================

The event pulses and ``rs_slot_held`` come from flops. ``sf_wr_en`` is a
registered beat valid gated by ``sf_wr_ready`` and ``sf_abort``, which should
therefore come from flops in the stream FIFO.

Memory layout
-------------

=============  ===========================================================
words          content
=============  ===========================================================
``16c + w``    slot of channel ``c``: bytes ``4w`` to ``4w + 3`` of the
               codeword, byte ``4w + k`` in bits ``8k + 7`` to ``8k``
               (``w`` = 0 to 14, word 15 unused)
128 to 255     output queue, a ring of 128 words
=============  ===========================================================

A packet takes 13 consecutive ring words (modulo 128). Word ``k`` holds data
bytes ``4k`` to ``4k + 3`` in the same lane order as the slot. In word 12, bits
15 to 0 hold bytes 48 and 49, bits 18 to 16 the channel and bit 19 the
uncorrectable flag, and bits 31 to 20 are zero. The copier reads word 12
first to learn the header and sends zeros in bits 31 to 16 of the last beat.

Codeword assembly
-----------------

A byte is registered into the port in the cycle of ``dec_valid`` and written
to its slot with a one-hot byte mask, so the bytes of a block may come in any
order. Each channel keeps
a four-bit record of the blocks whose ``dec_done`` has been seen. Block 0
restarts the record. Block 3 ends it: when all four bits are then set, the
codeword is complete, ``rs_slot_held[c]`` rises in the next cycle and the
channel joins an eight-entry queue in completion order. A block 3 with a block
missing discards the partial codeword without an event.

A held slot is released one cycle after the last word of its packet is
written to the output queue, or after the codeword is dropped. An assertion
checks that ``dec_valid`` never addresses a held slot, which relies on the
Viterbi decoder starting no block 0 of a held channel.

Port arbitration
----------------

One request reaches the port each cycle, in this priority:

1. a byte from the Viterbi decoder (never delayed, so never lost),
2. the sequencer,
3. the copier.

The request is registered into the ``ram_*`` outputs, the macro samples it a
cycle later, and the wrapper's capture register presents the read data two
cycles after that. A read granted in cycle ``n`` therefore returns its data on
``ram_rdata`` in cycle ``n + 3``. Each client counts its own reads through a
three-stage shift register and copies ``ram_rdata`` into its own register in
that cycle, because a later read of the other client replaces it.

Decoding
--------

The code is the one given under "Coding" in the specification, with byte
position ``p`` the coefficient of ``x^(59-p)``. The sequencer takes the oldest
queued channel and runs these steps.

Syndromes
  The 15 slot words are read and their 60 bytes are fed one a cycle, in
  position order, to ten registers that compute ``S_j = S_j a^j + r_p``
  (``j`` = 0 to 9). A read is sent whenever none is in flight, so a new word
  arrives in the cycle after the last lane of the previous one.

Locator
  Ten steps of the inversionless Berlekamp-Massey algorithm with six locator
  and six correction coefficients. Step ``r`` computes the discrepancy
  ``d = sum Lambda_i S_(r-i)``, then ``Lambda = g Lambda + d x B``. When ``d``
  is nonzero and ``2L <= r``, ``B`` takes the old ``Lambda``, ``L`` becomes
  ``r + 1 - L`` and ``g`` becomes ``d``. Otherwise ``B`` becomes ``x B``.
  Coefficients above ``x^5`` are dropped. This is exact whenever the final
  ``L`` is at most 5, because ``L`` never decreases and bounds the degree of
  ``Lambda``. Six multipliers are shared, and each step takes four cycles
  (discrepancy products, scaling of ``Lambda``, products with ``B``, sum).

Evaluator
  ``Omega_i = sum (j <= i) Lambda_j S_(i-j)`` for ``i`` = 0 to 4, on the same
  multipliers, one coefficient a cycle.

Chien search
  ``Lambda`` and ``Omega`` are evaluated at ``X^-1 = a^-(59-p)`` for ``p``
  from 59 down to 0. The terms start as the coefficients themselves (``p`` =
  59) and term ``i`` is multiplied by ``a^-i`` at each step. A position is an
  error location when the even and odd sums of the locator terms are equal.

Forney
  At each location the search stops for seven cycles and computes
  ``e = Omega(X^-1) / odd``, where ``odd`` is the sum of the odd locator terms
  (``X^-1 Lambda'(X^-1)``). Because the roots of the generator start at
  ``a^0``, the factor ``X`` of Forney's formula cancels. The inverse is
  ``odd^254``, by six square-and-multiply steps and a last square that is
  multiplied by ``Omega(X^-1)`` instead. Up to five locations are kept.

Decision
  The codeword is uncorrectable when ``L > 5`` (the search is skipped) or when
  the number of locations found among the 60 positions differs from ``L``.
  Otherwise each location below position 50 is corrected in the slot by a
  read, an XOR of ``e`` into its lane and a write of the whole word.
  Locations in the parity bytes are counted but not written.

Output
  If the ring holds more than 115 used words, the codeword is dropped.
  Otherwise the 13 data words are copied from the slot into the ring, one
  read and one write each, and the packet is committed by moving the ring's
  write pointer after the last word.

An uncorrectable codeword is queued with its received data bytes unchanged
and the flag set. ``model/rs.py`` (``rs_decode_detail``) follows the same
steps, including the truncation and the decision rule, so its data bytes and
flag equal the RTL's for every input.

Beyond five errors
~~~~~~~~~~~~~~~~~~

With six or more byte errors the decoder either flags the codeword or, when
the received word lies within distance 5 of another codeword, corrects it to
that codeword and reports it as corrected. For uniformly random received words
the chance of the second case is at most the volume of a radius-5 sphere over
256^10, which is 4.9e-6. Every codeword with 6 to 10 errors in the unit test
was flagged.

Cycle budget
~~~~~~~~~~~~

A codeword must be decoded and copied out within 600 cycles. The sequencer
needs the following, counted from the cycle in which it takes the codeword:

=====================================  ===============
step                                   cycles
=====================================  ===============
take and syndromes (15 words)          65
locator and evaluator                  48
Chien search (60 positions)            62
Forney, 7 a location                   up to 35
correction, 5 a data byte              up to 25
end of correction and room check       2
copy, 5 a word                         65
total                                  up to 302
=====================================  ===============

Each Viterbi byte that arrives while the sequencer is waiting for the port
adds one cycle. A complete codeword can also wait behind the codewords ahead
of it in the queue, and its slot stays held meanwhile. The Viterbi decoder
then serves other channels.

Output queue
------------

The ring's write pointer (``queue_end``) belongs to the sequencer and moves by
13 when a packet is committed. The copier's packet pointer (``queue_start``)
moves by 13 when the last beat of a packet is written to the stream FIFO or
when a packet is abandoned. The used space is ``queue_end - queue_start``
(modulo 128). A packet is queued only while at most 115 words are used, so at
most nine packets (117 words) are ever in the ring.

Room is checked after decoding, when the packet is about to be written. A
dropped codeword raises only ``ev_dropped``. It raises none of
``ev_decoded``, ``ev_corrected`` and ``ev_uncorrectable``.

Copier
------

The copier starts a packet once ``queue_end`` differs from ``queue_start``. It
reads word 12 for the header, then words 0 to 12, with one read in flight and
one beat register, which gives a beat every four to five cycles. A beat is
written when ``sf_wr_ready`` is high.

====  ===========  ==========  =========  ====================================
beat  ``tkeep``    ``tlast``   ``tuser``  ``tdata``
====  ===========  ==========  =========  ====================================
0-11  ``4'b1111``  0           0          data bytes ``4k`` to ``4k + 3``
12    ``4'b0011``  1           flag       bytes 48 and 49 in bits 15 to 0
====  ===========  ==========  =========  ====================================

``tid`` is the channel on every beat.

On ``sf_abort`` the copier drops its beat and its read in flight. If at least
one beat of the packet was already written, the packet is abandoned,
``ev_lost`` pulses in the next cycle and copying resumes with the next packet.
If no beat was written yet, the same packet is started again and nothing is
counted. No word is written in the cycle of ``sf_abort``. From release 1.3
``ev_lost`` also follows ``sf_lost`` one cycle later, so it is high in up to
three cycles after a recorder reset: the cycle after ``sf_abort`` for the
packet being copied, and then one or two cycles in a row from the fourth.

Events
------

=====================  ========================================================
event                  raised (one cycle after)
=====================  ========================================================
``ev_decoded``         a packet is committed to the output queue
``ev_corrected``       with ``ev_decoded``, when the codeword was correctable
                       and at least one location was found (parity included)
``ev_uncorrectable``   with ``ev_decoded``, when the codeword was uncorrectable
``ev_dropped``         a decoded codeword finds too little room in the ring
``ev_lost``            a packet with beats in the stream FIFO is abandoned
=====================  ========================================================

Clock gates
-----------

Each bank of the syndrome, Berlekamp-Massey and Chien-Forney blocks is enabled
by the states that load it, and the word registers by the arrival of a read.
``blocks_seen`` and ``pending`` have an asynchronous reset, which is part of
their enable. See :doc:`../power` for the load of each gate. Every gate takes
``scan_en`` as its test enable, which opens it during scan shift.

=============================  ====================================================  =====
instance                       enable                                                flops
=============================  ====================================================  =====
``u_cg_blocks_seen``           ``dec_done``, or reset                                32
``u_cg_pending``               ``codeword_complete``, or reset                       27
``u_copier.u_cg_beat_data``    ``read_arrives``, ``read_index`` not 1                32
``u_berlekamp.u_cg_backup``    ``start_load``, ``SHIFT``                             40
``u_berlekamp.u_cg_delta``     ``SCALE``                                             8
``u_berlekamp.u_cg_gamma``     ``start_load``, ``SHIFT`` with ``change_length``      12
``u_berlekamp.u_cg_locator``   ``start_load``, ``SHIFT``, ``UPDATE``                 48
``u_berlekamp.u_cg_omega``     ``EVALUATOR``, step not 0                             40
``u_berlekamp.u_cg_product``   ``DISCREPANCY``, ``SCALE``, ``SHIFT``, ``EVALUATOR``  48
``u_berlekamp.u_cg_window``    ``start_load``, ``UPDATE``, ``EVALUATOR``             48
``u_cg_sram_word``             ``read_arrives``                                      32
``u_chien_forney.u_cg_error``  ``FORNEY``, step 6                                    70
``u_chien_forney.u_cg_power``  ``root`` in ``SCAN``, ``FORNEY``                      8
``u_chien_forney.u_cg_root``   ``root`` in ``SCAN``                                  22
``u_chien_forney.u_cg_term``   ``start`` in ``IDLE``, ``SCAN``                       88
``u_syndrome.u_cg_syndrome``   ``clear`` or ``byte_valid``                           80
=============================  ====================================================  =====

Timing
------

Every multiplier sits between registers, with at most a three-way operand
mux before it and one XOR stage or a 6-input XOR sum after it. The operand
selects of the six shared multipliers come from flops, since each drives 48
mux bits. Synthesis of the unit alone at the slow corner (ss, 100 C, 1.60 V)
estimates 4,200 to 4,300 cells, 776 of them registers, and 38,700 um2 of cell
area. With 4.0 ns assumed at every input and output, the worst path
(``dec_done_chan`` to the codeword queue) has 1.2 to 1.6 ns of slack, and the
worst path between registers 2.5 ns. These are estimates before placement. The synthesized
netlist of the unit was proved equivalent to the RTL.

Verification
------------

``tests/units/rs/gen_vectors.py`` writes 240 codewords with 0 to 10 random
byte errors, and the model's results for them, to ``tests/cases/rs_decoder/``.
It fails when the model does not return the sent data for five errors or
fewer. The testbench ``rs_decoder_tb`` (files in ``tests/units/rs/files.f``,
run from the project root) drives the unit with a Viterbi stand-in that sends
the blocks of eight channels round robin, in forward, reverse or shuffled byte
order, and holds back block 0 of a held channel. It runs three phases:

* 160 codewords with a recorder ready 70% of the time, and ten partial
  codewords that must be discarded,
* 40 codewords with the recorder stalled, so that the queue fills and
  codewords are dropped,
* 40 codewords with ``sf_abort`` pulsed at random.

Every packet is compared beat by beat with the model (data, ``tkeep``,
``tlast``, ``tid``, ``tuser``), every event with the codeword it belongs to,
and the time each codeword spends in the sequencer with the 600-cycle limit.
It ends with ``BENCH PASS`` or ``BENCH FAIL``.

======  =========  ====================  =============
errors  codewords  flagged by the model  miscorrected
======  =========  ====================  =============
0       28         0                     0
1       25         0                     0
2       25         0                     0
3       31         0                     0
4       25         0                     0
5       38         0                     0
6       23         23                    0
7       16         16                    0
8       9          9                     0
9       17         17                    0
10      3          3                     0
======  =========  ====================  =============

The testbench passed in the four-state simulator with seeds 1 to 5 and
from a random two-state start, and in Verilator. In these runs the longest
time in the sequencer was 313 to 320 cycles. The counts of dropped and lost
packets depend on the seed. The unit has not yet been simulated inside
``flrx`` with the real Viterbi decoder and stream FIFO.
