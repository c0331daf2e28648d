Power and clock gating
======================

Release 2.0 recovers power by gating clocks in the RTL. A register bank whose
enable is low in most cycles is placed behind an integrated clock gate, so
that neither its flops nor the leaf clock wiring below the gate toggle while
the bank holds its value. The goals at the typical corner on the workload are
a total of at most 126 mW, and at most 43 mW for the clock network and the
registers together.

Design
------

Every gate is an instance of ``rtl/clock_gate.sv``, which wraps one
``sky130_fd_sc_hd__sdlclkp_4``. The wrapper has these ports:

===========  =========  ==========================================
port         direction  use
===========  =========  ==========================================
clk          input      free clock of the domain
enable       input      enable of the bank, from the bank's own logic
test_enable  input      ``scan_en``
clk_gated    output     clock of the bank
===========  =========  ==========================================

The cell latches its enable while the clock is low, so the enable may change
anywhere in the cycle before the rising edge and the gated clock is free of
glitches. ``scan_en`` is the test enable of every gate, which opens all gates
during shift so that the scan chains see every clock edge.

There is one gate per enable. A bank whose enable is shared by flops in
distant regions of the floorplan gets one clone of the gate per region, with
the same enable and test enable, to keep the gated nets short. The flops behind
a gate no longer need their hold path, so synthesis can map them to flops
without an enable mux (``sdfxtp`` instead of ``sedfxtp``).

Where the power goes
--------------------

The figures of this section come from the sign-off run r13 of the release 1.2
layout at the typical corner (``tt_025C_1v80``) on the workload, and were
broken down by ``scripts/power_breakdown.py``::

    python3 scripts/power_breakdown.py --power build/signoff/flrx/power \
        --activity build/signoff/flrx/activity/activity.tcl \
        --netlist build/signoff/flrx/layout/final.v \
        --liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
        --liberty <each sky130_sram_*_TT_1p8V_25C.lib> --macro-stated-mw 4.0

The script reads the per-instance table of the sign-off power run, the
activity that the run was computed with, and its netlist. Clock buffers,
inverters, the clock muxes and gates are given to units by the register and
macro clock pins below them. A clock cell that drives more than one unit is
split by sink count (255 cells and 6.91 mW in r13). Logic without a unit in
its name takes the unit that most of its loads belong to. The group totals
agree with the figures of the run to within 0.001 mW.

.. table:: Power by group, r13, release 1.2 layout, typical corner (mW)

   =================================  ======
   group                              power
   =================================  ======
   clock network                      24.52
   registers                          41.28
   combinational                      5.43
   SRAMs from their Liberty           37.62
   SRAMs stated, 4.0 mW per macro     40.00
   total                              148.85
   =================================  ======

Of the clock network, 17.99 mW is in the 718 leaf cells that drive register and
macro clock pins directly, which is 0.0196 pJ per sink and cycle. The
registers and the clock network add up to 65.80 mW against the goal of 43 mW.

.. table:: Power by unit, r13, release 1.2 layout, typical corner (mW)

   =============  ======  ========  =====  ======  =======
   unit           clock   register  logic  SRAM    total
   =============  ======  ========  =====  ======  =======
   u_psync        9.149   16.023    1.288          26.460
   u_tracker      3.679   6.234     0.645          10.559
   u_viterbi      2.041   4.200     1.634          7.875
   u_fft          2.169   3.901     0.527          6.596
   window_ram0    0.126   0.154     0.426  4.631   5.337
   window_ram1    0.160   0.155     0.217  4.626   5.158
   window_ram2    0.152   0.153     0.303  4.629   5.237
   window_ram3    0.166   0.155     0.129  4.628   5.078
   u_rs           1.803   2.944     0.006          4.752
   u_stream_fifo  1.554   2.879     0.001          4.434
   survivor_ram0  0.177   0.137     0.070  3.207   3.591
   survivor_ram1  0.158   0.137     0.034  3.207   3.536
   psync_ram      0.113   0.142     0.041  3.208   3.505
   rs_ram         0.112   0.135     0.001  3.206   3.454
   deint_ram0     0.129   0.037     0.011  3.139   3.316
   deint_ram1     0.098   0.037     0.009  3.139   3.284
   u_eqdemap      0.820   1.308     0.048          2.176
   u_status       0.608   0.693     0.001          1.302
   u_deint        0.458   0.672     0.003          1.133
   u_sample_fifo  0.335   0.629     0.032          0.996
   u_regs         0.229   0.346     0.000          0.574
   clock control  0.169   0.101     0.000          0.270
   u_axis         0.075   0.104     0.002          0.181
   top            0.037   0.005     0.000          0.043
   total          24.517  41.279    5.429  37.620  108.845
   =============  ======  ========  =====  ======  =======

The SRAM column holds the Liberty part only. The stated 4.0 mW per macro comes
on top.

The load fraction of a bank is the share of its domain's clock cycles in which
the bank is enabled or its value changes. For a flop with a hold path (a
next-state function that equals Q for one value of some net in its input
cone), the load fraction is the share of cycles in which that net has its other
value, from the net's static probability. The search looks up to three logic
levels before the flop and uses the net with the smallest share. A flop without
a hold path is measured by its change rate, which is Q transitions per clock
cycle. The method column gives the number of flops that used each method.

.. table:: Largest register banks by clock plus register power, r13, release 1.2 layout, typical corner

   ================================================  =====  =========  ============  ======  ========================
   bank                                              flops  clock mW   register mW   load    method
   ================================================  =====  =========  ============  ======  ========================
   u_stream_fifo.memory[][]                          656    1.406      2.693         0.0001  enable
   u_viterbi.metric[][]                              512    1.066      2.227         0.0445  enable
   u_fft.wq[][]                                      304    0.677      1.284         0.0059  enable
   u_psync.u_cordic.x[][]                            314    0.710      1.096         0.0358  change
   u_psync.u_cordic.y[][]                            314    0.714      1.091         0.0358  change
   u_psync.snap_im[][]                               240    0.516      0.989         0.0069  enable
   u_psync.snap_re[][]                               240    0.509      0.989         0.0069  enable
   u_psync.u_cordic.z[][]                            254    0.583      0.880         0.0356  change
   u_psync.corr_re[][]                               200    0.435      0.836         0.0069  enable
   u_psync.corr_im[][]                               200    0.429      0.836         0.0069  enable
   u_psync.power[][]                                 200    0.424      0.834         0.0069  enable
   u_viterbi.staged[][]                              192    0.396      0.850         0.0445  enable
   u_psync.acc[][]                                   168    0.405      0.662         0.0061  enable 135, change 33
   u_tracker.channel_re[][]                          128    0.294      0.531         0.0005  enable
   u_psync.freq[][]                                  128    0.320      0.503         0.0006  enable 36, change 92
   u_tracker.channel_im[][]                          128    0.284      0.531         0.0005  enable
   u_psync.freq_next[][]                             128    0.304      0.503         0.0000  enable 127, change 1
   u_tracker.g_multiplier[].u_multiplier.product[]   128    0.278      0.449         0.0441  change
   u_sample_fifo.memory[][]                          448    0.222      0.457         0.0145  enable (smp_clk)
   u_tracker.g_multiplier[].u_multiplier.low_part[]  100    0.215      0.349         0.0441  change
   ================================================  =====  =========  ============  ======  ========================

Every bank in this table is on ``core_clk`` except ``u_sample_fifo.memory``.
The pipeline banks of the CORDIC and the multipliers have no hold path. They
change in 3 to 6 % of the cycles but can be gated only if the RTL gives them an
enable, such as the valid flag of their stage.

SRAM clocks
-----------

Each macro has two clock pins, ``clk0`` for the read-write port and ``clk1``
for the read port, and both are clocked by ``core_clk`` in every cycle. The
Liberty of the three macro types gives the internal power of a clock pin under
every when-condition of its port (``!csb0 & !web0``, ``csb0 & !web0``,
``!csb0 & web0`` and ``csb0 & web0`` on ``clk0``, ``!csb1`` and ``csb1`` on
``clk1``), and the energy is the same under each condition. A clock edge with
the chip select off is therefore charged as much as an access.

=================================  ==================  ================  ============
macro type                         energy per edge pJ  per cycle pJ      per port mW
=================================  ==================  ================  ============
sky130_sram_1kbyte_1rw1r_32x256_8  9.589               19.18             1.598
sky130_sram_2kbyte_1rw1r_32x512_8  13.808              27.62             2.301
sky130_sram_1kbyte_1rw1r_8x1024_8  9.389               18.78             1.565
=================================  ==================  ================  ============

Gating ``clk0`` by ``!csb0`` and ``clk1`` by ``!csb1`` removes every edge in
which the port is not selected. The saving below uses the static probability of
each select in the workload of r13 (release 1.2 layout, typical corner).

====================  ==========  ==========  ==========  ==========
macro                 P(csb0=0)   P(csb1=0)   now mW      saving mW
====================  ==========  ==========  ==========  ==========
window_ram0           0.0615      0.2247      4.602       3.944
window_ram1           0.0615      0.2247      4.602       3.944
window_ram2           0.0562      0.2247      4.602       3.956
window_ram3           0.0541      0.2247      4.602       3.961
psync_ram             0.1111      tied high   3.196       3.019
rs_ram                0.0099      tied high   3.196       3.180
survivor_ram0         0.0668      tied high   3.196       3.090
survivor_ram1         0.0668      tied high   3.196       3.090
deint_ram0            0.0257      0.0223      3.130       3.055
deint_ram1            0.0223      0.0223      3.130       3.060
total                                         37.457      34.300
====================  ==========  ==========  ==========  ==========

The four ``sram_256x32`` macros never use port 1 (``csb1`` tied high). The
table counts their ``clk1`` as gated by ``csb1``, which would remove all of
its 6.39 mW. The RTL leaves that pin ungated, because it lies at the far
corner of the macro, where a gate put the clock past the insertion margin in
a trial layout (see ``doc/units/clock_tree.rst``). The macro ports therefore
save 27.87 mW with the cost of the gates, instead of 34.30 mW. The
stated 4.0 mW per macro is not affected by any of this. Note that the saving is
that of the Liberty model. The Liberty gives one energy for every condition,
so it does not tell how much a deselected edge really draws.

A gated macro clock arrives later than the clock of the registers around it,
so the hold and setup margins at the macro pins must be timed again after the
clock tree is built.

Gate cost and threshold
-----------------------

The figures below come from the typical Liberty at a clock slew of 0.15 ns and
from r13 (release 1.2 layout). Energies are per cycle (a rising and a falling
edge).

==========================================  ===============
item                                        value
==========================================  ===============
sdlclkp_4, ``CLK`` pin, every cycle         0.0274 pJ
sdlclkp_4, ``CLK`` pin load                 4.28 fF (0.0139 pJ to drive)
sdlclkp_4, ``GCLK`` when open, 30 fF load   0.0527 pJ
sdlclkp_4, leakage                          0.0104 nW
dfxtp_1 and sdfxtp_1, ``CLK`` pin           0.0399 pJ
sedfxtp_1, ``CLK`` pin                      0.0493 pJ
sdfrtp_1, ``CLK`` pin                       0.0474 pJ
leaf clock wiring per register (r13)        0.0196 pJ
==========================================  ===============

The four gates already in the 1.2 layout draw 0.104 pJ per cycle each on
average in r13, more than the model gives at 30 fF. Their loads and open share
were not read.

A gate over *n* flops with load fraction *L* saves

   n (1 - L) (E_reg + E_leaf) - (E_clk + E_in + L E_out + E_leak)

per cycle, where E_reg is the clock pin energy of the flop, E_leaf the leaf
wiring per register, E_clk, E_in and E_out the gate's clock pin, its input load
and its open output, and E_leak its leakage per cycle. The upper clock tree
feeds the gate as it fed the flops and is left out. A bank is worth a gate
when this is positive, which gives the smallest bank below.

=============  ======  ======  ======  ======  ======  ======  ======
flop           L=0     L=0.05  L=0.1   L=0.2   L=0.3   L=0.5   L=0.7
=============  ======  ======  ======  ======  ======  ======  ======
sdfxtp_1       1       1       1       2       2       3       5
sedfxtp_1      1       1       1       1       2       2       4
sdfrtp_1       1       1       1       1       2       3       4
=============  ======  ======  ======  ======  ======  ======  ======

A bank is gated when its flop count reaches the value of this table at its
expected load fraction. The gate costs less per cycle than the clock pin of one
flop, so the threshold is small at any load fraction below 0.5, and for such
banks the area of the gate and the timing of its enable decide, not power.

Gates
-----

The tables below list every gate of the release 2.0 RTL. Repeated gates of
one array (per word, per channel, per stage) share a row, with the flops
given as count times flops per gate and the saving summed over the row.

The flop count of a gate is the number of register bits clocked by its
output in an elaboration of the RTL (Yosys with ``read_slang``, flattened,
with memories mapped to flops and flops that nothing reads removed). The
``llr`` bank of the demapper is given as declared (6 x 4 bits), because the
elaboration pads it to 32. Synthesis can trim further bits.

The load fraction is the expected share of the gate's domain cycles in which
its enable is high. For the register banks it is estimated from the
workload rates of r13 and the job sequence of each unit, not measured. The
deinterleaver gate uses its 64-QAM figure of 0.18, the highest of the three
modulations (0.061 for QPSK). The load of a read-data capture gate is the
hold-enable share of the same register in r13, and the load of a macro port
gate is the share of cycles with the port's select active in r13.

The saving is the formula of the previous section at the frequency of the
gate's domain in the activity of r13 (``core_clk`` 83.33 MHz, ``cfg_clk``
41.67 MHz, ``smp_clk`` 20.00 MHz, ``rec_clk`` 50.00 MHz). E_reg is 0.0474 pJ
(``sdfrtp_1``) for flops with an asynchronous reset and 0.0399 pJ
(``sdfxtp_1``) for all others, and E_leaf is 0.0196 pJ. A macro port gate
has the macro clock pins as its sinks, at 19.18 pJ per cycle (32x256), 27.62
pJ (32x512) or 18.78 pJ (8x1024) each. The macro figures come from the
typical Liberty of the macros, the only corner the kit provides, so every
port saving is an estimate. The mapping of formerly enabled flops
(``sedfxtp``) to plain scan flops, which saves more, and the enable logic
added before each gate, which costs, are both left out.

.. csv-table:: Preamble synchronizer, CORDIC and correlation multiplier (``u_psync``)
   :header: "gate", "bank", "domain", "enable (source)", "flops", "load", "saving mW"
   :widths: 24, 26, 9, 26, 7, 8, 8

   "g_correlation[0..7].u_cg_correlation", "corr_re, corr_im, power of channel c", "core_clk", "``update`` for channel c", "8 x 75", "0.007", "2.926"
   "g_frame[0..7].u_cg_frame", "run, position, symbol, frame_len and the rest of the frame state of channel c", "core_clk", "``decide`` for channel c or a gap word, or reset", "8 x 46", "0.007", "2.013"
   "g_frame[0..7].u_cg_snap", "snap_re, snap_im of channel c", "core_clk", "``decide`` for channel c", "8 x 60", "0.007", "2.336"
   "g_oscillator[0..7].u_cg_freq", "freq of channel c", "core_clk", "sample of channel c with ``apply_freq``, or reset", "8 x 16", "0.0001", "0.687"
   "g_oscillator[0..7].u_cg_freq_next", "freq_next, freq_index of channel c", "core_clk", "vectoring result of channel c in ``PH_DONE``, or reset", "8 x 19", "0.0001", "0.821"
   "g_oscillator[0..7].u_cg_oscillator", "acc, sample_index, pointer of channel c", "core_clk", "sample of channel c, or reset", "8 x 29", "0.007", "1.258"
   "u_cg_compare", "high, keep, cur_*", "core_clk", "``PH_COMPARE``", "111", "0.0625", "0.512"
   "u_cg_context", "ctx_a_*, ctx_b_*, ctx_c_*", "core_clk", "``PH_ROTATE``", "34", "0.0625", "0.154"
   "u_cg_decision", "dec_*", "core_clk", "``PH_DECIDE``", "17", "0.0625", "0.075"
   "u_cg_descriptor", "sym_*, eq_*", "core_clk", "``PH_DONE``", "12", "0.0625", "0.052"
   "u_cg_fill", "fill counters of all channels", "core_clk", "``in_valid``, or reset", "48", "0.056", "0.249"
   "u_cg_handover", "late_*", "core_clk", "``PH_HANDOVER``", "17", "0.0625", "0.075"
   "u_cg_input", "in_i, in_q, in_chan, in_gap", "core_clk", "``fifo_pop``", "28", "0.056", "0.127"
   "u_cg_level", "level", "core_clk", "``PH_LEVEL``", "25", "0.0625", "0.112"
   "u_cg_magnitude", "larger, smaller, power_five", "core_clk", "``PH_ABS``", "76", "0.0625", "0.350"
   "u_cg_past", "past_*, now_*, old_*", "core_clk", "``PH_PAST``", "96", "0.0625", "0.443"
   "u_cg_prod_energy", "prod_energy", "core_clk", "phases 10 to 13", "26", "0.25", "0.092"
   "u_cg_prod_im", "prod_im", "core_clk", "phases 8 and 9", "25", "0.125", "0.104"
   "u_cg_prod_re", "prod_re", "core_clk", "phases 6 and 7", "25", "0.125", "0.104"
   "u_cg_stage_one", "st1_slot, st1_addr, st1_data", "core_clk", "``PH_DECIDE`` or ``PH_SECOND``", "43", "0.125", "0.183"
   "u_cg_step", "step_re, step_im, step_power", "core_clk", "``PH_LEAK``", "78", "0.0625", "0.359"
   "u_cg_twiddle", "sum_*, diff_*, vec_x, vec_y", "core_clk", "``PH_TWIDDLE``", "102", "0.0625", "0.470"
   "u_cg_update", "new_re, new_im, new_power", "core_clk", "``update`` (``PH_UPDATE`` with a valid sample)", "74", "0.056", "0.343"
   "u_cg_vec", "vec_chan, vec_index, vec_re, vec_im", "core_clk", "accepted S2 in ``PH_DECIDE``", "66", "0.0001", "0.324"
   "u_cordic.g_stage[0..13].u_cg_stage", "x, y, z, vector of stage k", "core_clk", "``advance[k+1]``", "14 x 60", "0.075", "3.800"
   "u_cordic.u_cg_gain", "gain_x_*, gain_y_*, gain_z", "core_clk", "``advance[15]``", "100", "0.075", "0.455"
   "u_cordic.u_cg_load", "load_x, load_y, load_z, load_vector", "core_clk", "``in_valid``, CORDIC issue", "59", "0.075", "0.267"
   "u_cordic.u_cg_out", "out_x, out_y, out_z", "core_clk", "``advance[16]``", "52", "0.075", "0.235"
   "u_cordic.u_cg_quarter", "x, y, z, vector of the quarter turn", "core_clk", "``advance[0]``, issue delayed one cycle", "60", "0.075", "0.271"
   "u_multiplier.u_cg_part", "low_part, high_part", "core_clk", "``in_valid``, phases 4 to 11", "38", "0.5", "0.089"
   "u_multiplier.u_cg_product", "product", "core_clk", "``part_valid``, phases 5 to 12", "24", "0.5", "0.054"

.. csv-table:: FFT (``u_fft``)
   :header: "gate", "bank", "domain", "enable (source)", "flops", "load", "saving mW"
   :widths: 24, 26, 9, 26, 7, 8, 8

   "g_queue[0..7].u_cg_queue", "descriptor queue word i", "core_clk", "``sym_done`` with ``queue_tail`` = i", "8 x 13", "0.0002", "0.488"
   "g_wq[0..7].u_cg_wq", "write queue word i", "core_clk", "queued result (``push``, not ``bypass``) with ``wq_tail`` = i", "8 x 38", "0.006", "1.471"
   "u_cg_age1", "age1_low, age1_high, age1_half_exponent", "core_clk", "``issue_high``", "16", "0.23", "0.057"
   "u_cg_butterfly", "sum_*, diff_*, coefficients, b", "core_clk", "``age[1]``", "110", "0.23", "0.416"
   "u_cg_job", "job_*, trk_*", "core_clk", "``queue_take``", "13", "0.0015", "0.061"
   "u_cg_low", "low_re, low_im", "core_clk", "``age[0]``", "32", "0.23", "0.118"
   "u_cg_rot_im", "rot_im", "core_clk", "``age[6]``", "16", "0.23", "0.057"
   "u_cg_rot_re", "rot_re, diff_offset_last", "core_clk", "``age[5]``", "22", "0.23", "0.080"
   "u_multiplier_cos.u_cg_pipeline", "multiplier pipeline (cos)", "core_clk", "``age[2]`` to ``age[5]``", "173", "0.47", "0.449"
   "u_multiplier_sin.u_cg_pipeline", "multiplier pipeline (sin)", "core_clk", "``age[2]`` to ``age[5]``", "173", "0.47", "0.449"

.. csv-table:: Tracker, equalizer and demapper (``u_tracker``, ``u_eqdemap``)
   :header: "gate", "bank", "domain", "enable (source)", "flops", "load", "saving mW"
   :widths: 24, 26, 9, 26, 7, 8, 8

   "u_cg_boundary", "boundary, magnitude_*, soft_*", "core_clk", "``stage[4]``", "80", "0.061", "0.369"
   "u_cg_job", "modulation, channel, mantissa, shift", "core_clk", "``eqd_valid``", "11", "0.061", "0.054"
   "u_cg_llr", "llr", "core_clk", "``stage[7]``", "24", "0.061", "0.108"
   "u_cg_norm_energy", "norm_energy", "core_clk", "``norm_load``, element 2 or 3", "14", "0.061", "0.061"
   "u_cg_norm_im", "norm_im", "core_clk", "``norm_load``, element 1", "14", "0.061", "0.061"
   "u_cg_norm_re", "norm_re", "core_clk", "``norm_load``, element 0", "14", "0.061", "0.061"
   "u_cg_outer", "outer_re, outer_im", "core_clk", "``stage[6]``", "32", "0.061", "0.145"
   "u_cg_ring", "ring_re, ring_im, inner", "core_clk", "``stage[5]``", "48", "0.061", "0.220"
   "u_cg_shifter", "scaled, shifted and their element", "core_clk", "``shifter_load``", "70", "0.19", "0.277"
   "g_channel[0..7].u_cg_channel", "channel_re, channel_im of pilot i", "core_clk", "``OP_ROTATE_PILOT`` for pilot i", "8 x 32", "0.0015", "1.240"
   "g_multiplier[0..3].u_multiplier.u_cg_pipeline", "low_part, high_part, product", "core_clk", "``pipeline_load``", "4 x 81", "0.29", "1.122"
   "u_cg_angle", "angle, index, quadrant", "core_clk", "``phasor_load`` (``ESTIMATE`` or ``EQUALIZE``)", "8", "0.26", "0.025"
   "u_cg_angle8", "angle8", "core_clk", "``VECTOR``, period 10", "12", "0.0015", "0.056"
   "u_cg_difference", "difference_re, difference_im", "core_clk", "``EQUALIZE``, step 2", "32", "0.067", "0.144"
   "u_cg_eqd", "eqd_re, eqd_im, eqd_energy", "core_clk", "``OP_PRODUCT``", "88", "0.061", "0.406"
   "u_cg_gain", "gain_re, gain_im", "core_clk", "``OP_INTERPOLATE`` with ``interpolate``", "32", "0.061", "0.145"
   "u_cg_gain_energy", "gain_energy", "core_clk", "``OP_INTERPOLATE`` with ``energy``", "28", "0.061", "0.127"
   "u_cg_held_gain", "held_gain_re, held_gain_im", "core_clk", "``OP_INTERPOLATE``", "32", "0.064", "0.145"
   "u_cg_lag1", "lag1", "core_clk", "``accumulator_clear`` or ``OP_LAG1``", "37", "0.015", "0.177"
   "u_cg_lag2", "lag2, energy", "core_clk", "``accumulator_clear`` or ``OP_LAG2``", "72", "0.015", "0.348"
   "u_cg_left", "left, interpolation_weight", "core_clk", "``EQUALIZE``, step 1", "10", "0.067", "0.043"
   "u_cg_level", "level, mantissa, doppler_class", "core_clk", "``VECTOR``, period 0", "9", "0.0015", "0.041"
   "u_cg_part", "part_re, part_im", "core_clk", "``OP_TAPS_LOW``", "54", "0.012", "0.261"
   "u_cg_pilot", "pilot_re, pilot_im", "core_clk", "``OP_TAPS_HIGH``", "32", "0.012", "0.153"
   "u_cg_pipeline", "operand_a, operand_b, pair_a, pair_b, pair_c", "core_clk", "``pipeline_load`` (an operation issued or in the tags)", "224", "0.29", "0.784"
   "u_cg_previous", "previous_re, previous_im", "core_clk", "``CORRELATE``, step 2", "32", "0.015", "0.153"
   "u_cg_rotated", "rotated_re, rotated_im", "core_clk", "``OP_ROTATE_DATA``", "32", "0.061", "0.145"
   "u_cg_spacing4", "spacing4_re, spacing4_im", "core_clk", "``accumulator_clear`` or ``OP_SPACING4``", "68", "0.004", "0.332"
   "u_cg_spacing8", "spacing8_re, spacing8_im", "core_clk", "``accumulator_clear`` or ``OP_SPACING8``", "68", "0.009", "0.331"
   "u_cg_trk_rd_addr", "trk_rd_addr", "core_clk", "step 0", "9", "0.13", "0.035"
   "u_cg_weight", "weight", "core_clk", "``VECTOR``, period 2", "40", "0.0015", "0.195"
   "u_phasor.u_cg_phasor", "cosine, minus_sine", "core_clk", "``phasor_load``", "24", "0.26", "0.083"
   "u_vector.u_cg_vector", "x, y, angle", "core_clk", "``start`` or ``busy``", "48", "0.026", "0.228"

.. csv-table:: Deinterleaver (``u_deint``)
   :header: "gate", "bank", "domain", "enable (source)", "flops", "load", "saving mW"
   :widths: 24, 26, 9, 26, 7, 8, 8

   "u_cg_channel", "pair_count, block_count, dropping, write_ram, queued_block", "core_clk", "``in_valid``", "120", "0.18", "0.545"

.. csv-table:: Viterbi decoder (``u_viterbi``)
   :header: "gate", "bank", "domain", "enable (source)", "flops", "load", "saving mW"
   :widths: 24, 26, 9, 26, 7, 8, 8

   "g_phase[0..3].u_cg_metric", "metric, decision_low/high, staged of phase p (phase 3 also metric[32..63])", "core_clk", "``step_valid`` in phase p", "768", "0.045", "3.622"
   "u_cg_branch", "branch, offset", "core_clk", "``step_load``", "44", "0.25", "0.159"
   "u_cg_dram_rd_addr", "dram_rd_addr", "core_clk", "``fetch_slot``", "10", "0.25", "0.033"
   "u_cg_step", "step_*, prev_*", "core_clk", "``step_load``, or reset", "20", "0.25", "0.079"
   "u_traceback.u_cg_byte", "byte_shift, dec_byte, dec_pos", "core_clk", "``arriving`` and not ``start``", "21", "0.044", "0.096"

.. csv-table:: Reed-Solomon decoder (``u_rs``)
   :header: "gate", "bank", "domain", "enable (source)", "flops", "load", "saving mW"
   :widths: 24, 26, 9, 26, 7, 8, 8

   "u_cg_blocks_seen", "blocks_seen", "core_clk", "``dec_done``, or reset", "32", "0.00035", "0.175"
   "u_cg_pending", "pending, pending_tail", "core_clk", "``codeword_complete``, or reset", "27", "0.00009", "0.147"
   "u_copier.u_cg_beat_data", "beat_data", "core_clk", "``read_arrives``, ``read_index`` not 1", "32", "0.0011", "0.155"
   "u_berlekamp.u_cg_backup", "backup", "core_clk", "``start_load``, ``SHIFT``", "40", "0.001", "0.195"
   "u_berlekamp.u_cg_delta", "delta", "core_clk", "``SCALE``", "8", "0.0009", "0.036"
   "u_berlekamp.u_cg_gamma", "gamma, length", "core_clk", "``start_load``, ``SHIFT`` with ``change_length``", "12", "0.0004", "0.056"
   "u_berlekamp.u_cg_locator", "locator", "core_clk", "``start_load``, ``SHIFT``, ``UPDATE``", "48", "0.0018", "0.234"
   "u_berlekamp.u_cg_omega", "omega", "core_clk", "``EVALUATOR``, step not 0", "40", "0.0004", "0.195"
   "u_berlekamp.u_cg_product", "product", "core_clk", "``DISCREPANCY``, ``SCALE``, ``SHIFT``, ``EVALUATOR``", "48", "0.0031", "0.234"
   "u_berlekamp.u_cg_window", "window", "core_clk", "``start_load``, ``UPDATE``, ``EVALUATOR``", "48", "0.0015", "0.234"
   "u_cg_sram_word", "sram_word", "core_clk", "``read_arrives``", "32", "0.0026", "0.155"
   "u_chien_forney.u_cg_error", "error_position, error_value", "core_clk", "``FORNEY``, step 6", "70", "0.0002", "0.344"
   "u_chien_forney.u_cg_power", "power", "core_clk", "``root`` in ``SCAN``, ``FORNEY``", "8", "0.0014", "0.036"
   "u_chien_forney.u_cg_root", "root_position, root_odd, root_omega", "core_clk", "``root`` in ``SCAN``", "22", "0.0002", "0.106"
   "u_chien_forney.u_cg_term", "term, omega_term", "core_clk", "``start`` in ``IDLE``, ``SCAN``", "88", "0.0053", "0.431"
   "u_syndrome.u_cg_syndrome", "syndrome", "core_clk", "``clear`` or ``byte_valid``", "80", "0.0053", "0.391"

The smp side of the sample FIFO (its 16 memory words and its input
register, 476 flops at 20 MHz, an expected 0.54 mW; the load of a word is
the bank's 0.0145 over its 16 words) is gated: one gate for
each word, enabled by the write at that word, and one for the input register,
enabled by ``accept``. In the trial layout of run r16 these gates made the
``smp_clk`` tree deeper, and ``scan_clk``, which reaches that tree over its
longest feed, came to 3.709 ns from its port in shift, past the limit of
3.5 ns. Commit 2abc08e took the gates out again. The flow now moves the
``smp_clk`` mux and root gate to the middle of the registers behind them,
which shortens the feed and the tree (see :doc:`units/clock_tree`), and the
gates were put back as planned. The mutant draw of the RTL without them is
recorded in :doc:`verification`.

.. csv-table:: FIFOs, stream master, status and registers
   :header: "gate", "bank", "domain", "enable (source)", "flops", "load", "saving mW"
   :widths: 24, 26, 9, 26, 7, 8, 8

   "u_cg_beat", "m_axis_tdata, tkeep, tlast, tid, tuser", "rec_clk free", "``rec_pop``", "41", "0.0018", "0.120"
   "u_cg_chcfg", "chcfg", "cfg_clk", "channel configuration write, or synchronous reset", "112", "0", "0.276"
   "u_cg_rd_word", "rd_word", "cfg_clk free", "read address accepted", "10", "0.01", "0.023"
   "u_cg_response", "response, response_data", "cfg_clk", "``execute``", "34", "0.01", "0.082"
   "u_cg_wr_data", "wr_data, wr_strb", "cfg_clk free", "write data accepted", "36", "0.01", "0.087"
   "u_cg_wr_word", "wr_word", "cfg_clk free", "write address accepted", "10", "0.01", "0.023"
   "u_cg_count_corrected", "count_corrected", "core_clk", "``ev_corrected``, or synchronous reset", "32", "0.00009", "0.155"
   "u_cg_count_decoded", "count_decoded", "core_clk", "``ev_decoded``, or synchronous reset", "32", "0.00009", "0.155"
   "u_cg_count_dropped", "count_dropped", "core_clk", "``ev_dropped (with ev_overrun)``, or synchronous reset", "32", "0", "0.155"
   "u_cg_count_failed", "count_failed", "core_clk", "``ev_uncorrectable``, or synchronous reset", "32", "0.00009", "0.155"
   "u_cg_count_gaps", "count_gaps", "core_clk", "``ev_gap``, or synchronous reset", "32", "0", "0.155"
   "u_cg_count_lost", "count_lost", "core_clk", "``ev_lost``, or synchronous reset", "32", "0", "0.155"
   "g_memory[0..15].u_cg_memory", "stream FIFO word", "core_clk", "``write`` at the word", "16 x 41", "0.00007", "3.197"
   "u_sample_fifo.u_cg_in_word", "in_word, in_gap", "smp_clk free", "``accept``", "28", "0.0145", "0.032"
   "u_sample_fifo.g_memory[0..15].u_cg_memory", "sample FIFO word", "smp_clk", "``in_valid``, not clearing, at the word", "16 x 28", "0.0009", "0.508"

.. csv-table:: SRAM wrappers (macro port savings are estimates from the typical-only macro Liberty)
   :header: "gate", "bank", "domain", "enable (source)", "flops", "load", "saving mW"
   :widths: 24, 26, 9, 26, 7, 8, 8

   "deint_ram0..1.u_cg_capture", "rd_data", "core_clk", "``read_pending``", "2 x 8", "0.0223", "0.070"
   "deint_ram0..1.u_cg_port0", "``clk0`` of the macro", "core_clk", "``wr_en``", "macro pins", "0.0223 to 0.0257", "3.051"
   "deint_ram0..1.u_cg_port1", "``clk1`` of the macro", "core_clk", "``rd_en``", "macro pins", "0.0223", "3.056"
   "psync_ram.u_cg_capture", "rdata", "core_clk", "``read_pending``", "32", "0.0555", "0.146"
   "psync_ram.u_cg_port0", "``clk0`` of the macro", "core_clk", "``en``", "macro pins", "0.1111", "1.420"
   "rs_ram.u_cg_capture", "rdata", "core_clk", "``read_pending``", "32", "0.0036", "0.155"
   "rs_ram.u_cg_port0", "``clk0`` of the macro", "core_clk", "``en``", "macro pins", "0.0099", "1.582"
   "survivor_ram0..1.u_cg_capture", "rdata", "core_clk", "``read_pending``", "2 x 32", "0.0223", "0.303"
   "survivor_ram0..1.u_cg_port0", "``clk0`` of the macro", "core_clk", "``en``", "macro pins", "0.0668", "2.982"
   "window_ram0..3.u_cg_capture", "rd_data", "core_clk", "``read_pending``", "4 x 32", "0.2247", "0.474"
   "window_ram0..3.u_cg_port0", "``clk0`` of the macro", "core_clk", "``wr_en``", "macro pins", "0.0541 to 0.0615", "8.660"
   "window_ram0..3.u_cg_port1", "``clk1`` of the macro", "core_clk", "``rd_en``", "macro pins", "0.2247", "7.125"

The ``clk1`` pins of the 32x256 wrappers (``psync_ram``, ``rs_ram``,
``survivor_ram0`` and ``survivor_ram1``) stay ungated, as described under
resets and enables below.

.. table:: Totals of the gate tables

   ==========================================  =====  ======  =========
   group                                       gates  flops   saving mW
   ==========================================  =====  ======  =========
   preamble synchronizer                       86     4,036   19.34
   FFT                                         24     963     3.64
   tracker, equalizer and demapper             43     1,878   8.08
   deinterleaver                               1      120     0.55
   Viterbi decoder                             8      863     3.99
   Reed-Solomon decoder                        16     635     3.12
   FIFOs, stream master, status, registers     45     1,539   5.28
   register banks                              223    10,034  43.99
   SRAM read-data capture                      10     272     1.15
   SRAM macro ports (estimate)                 16             27.87
   total                                       249    10,306  73.01
   ==========================================  =====  ======  =========

Resets and enables
~~~~~~~~~~~~~~~~~~

A gated flop with an asynchronous reset has ``!rst_n`` as a term of its
enable, so that a reset held low from power-up, which has no falling edge,
still reaches it at a clock edge. The counters of ``core_status`` and
``chcfg`` of ``regs`` have a synchronous reset (``srst_n``), which acts only
at a clock edge, so their gates open on it as well. Two gates do not follow
the rule. ``u_eqdemap.u_cg_job`` (11 flops, enable ``eqd_valid``) and
``u_deint.u_cg_channel`` (120 flops, enable ``in_valid``) clock flops with an
asynchronous reset and have no reset term.

No gate has a constant enable. A gate tied off would leave its macro pin
without a clock, so ``clk1`` of the 32x256 macros, whose port 1 is never
selected, is not tied low. It stays on the ungated clock, because its pin
lies at the far corner of the macro and a gate copy there ended the clock
0.02 ns past the insertion margin in a trial layout. That gives up 6.0 mW of
the estimated saving of the macro ports.

Registers left on the free clock
--------------------------------

These classes of registers stay on the free clock of their domain:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - class
     - reason
     - examples
   * - reset synchronizers
     - They must see clock edges while the domain is in reset and while it
       leaves reset. A gate enabled by logic that is itself held in reset
       would keep the reset asserted.
     - ``reset_sync``, ``reset_edges``, ``sync_rst_n_q`` and
       ``async_rst_n_q`` of each ``clkctl``
   * - stop and acknowledge logic
     - It decides when the domain clock runs, so it cannot be clocked by a
       clock that it may stop, and the acknowledge must follow a request
       while the domain is idle.
     - ``clock_on`` and ``stop_ack`` of each ``clkctl``
   * - synchronizer stages of a crossing
     - Every stage must be clocked in every cycle to give the next its full
       settling time, and an enable taken from the other domain would itself
       be asynchronous.
     - ``fifo_sync_3ff`` of the FIFO pointers and the committed count,
       ``taken_gray`` and ``u_taken_sync`` of the stream FIFO,
       ``u_request_sync`` and ``u_done_sync`` of ``fifo_flush``
   * - flush handshakes
     - Both sides must move through the handshake while the data path is
       idle, and idleness is what a gate enable would be derived from.
     - ``fifo_flush`` on each side of both FIFOs, the LOST count of the
       stream FIFO (``commit_held``, ``core_open_q``, ``abort_delay``,
       ``lost_pending``)
   * - registers that must follow their input while the bank is idle
     - Valid flags, phase counters and pipeline valids change or must fall in
       cycles in which the bank they control holds. They have no hold path,
       and gating them would change what they hold.
     - ``phase``, ``in_valid``, ``ctx_*_valid``, ``st1_we``, ``sym_done``,
       ``result_valid`` of the preamble synchronizer, ``advance`` of the
       CORDIC (17 flops), ``part_valid`` of its multiplier, ``read_pending``
       of each SRAM wrapper
   * - groups under 8 flops
     - The power threshold is one or two flops at these load fractions, so
       for a small group the area of the gate and the timing of its enable
       decide. No register bank under 8 flops is gated.
     - ``flight_chan`` and ``flight_index`` (6 flops), ``result_chan`` and
       ``result_index`` (6 flops) of the preamble synchronizer

Expected saving
---------------

The figures below subtract the savings of the gate tables from the r13
figures of the release 1.2 layout at the typical corner. The macro port
savings are estimates from the typical-only macro Liberty, which charges a
deselected clock edge as much as an access.

.. table:: Expected figures of release 2.0, typical corner (mW)

   ================================  ==========  =========  ====
   figure                            r13 (1.2)   expected   goal
   ================================  ==========  =========  ====
   clock network plus registers      65.80       20.7       43
   total without macro port gates    148.85      103.7
   total with macro port gates       148.85      75.8       126
   ================================  ==========  =========  ====

Both goals are expected to be met. The register goal is met by the register
and capture gates alone, and the total goal is met without the macro port
gates, so neither depends on the SRAM estimate. The expected figures are
upper bounds of the saving. They assume that the leaf wiring of a gated bank
toggles only with its gate, that the upper clock tree is unchanged and that
the load fractions hold on the workload. The gate table covers 10,062
register flops against the 7,247 of the estimate from the hold enables of
r13, because the pipeline banks of the CORDIC, the multipliers and the FFT
now have enables of their own.

The release 2.0 layout will be measured in run r15. No layout of the gated
RTL has been built or signed off yet, so none of the figures of this section
is a measurement.
