r22: capture mode on the new base layers
========================================

Run r22 built the layout of commit 93f93be from synthesis to ``13_eco`` in a
separate build folder (``make eco``) and timed it with the sign-off's timing
group alone (``signoff run signoff/flrx.toml --only timing``). It is the first
layout with the ``capture`` mode, the four-level ``scan_en`` tree of the clock
stage and hold repaired in all three modes. The netlist is that of release
2.1 (the RTL and synthesis are unchanged), and the base layers are new,
because the ``scan_en`` tree of the scan stage takes part in placement.

Cause and fixes
---------------

Release 2.1 timed ``scan_en`` in no mode. With ``capture`` loaded on the 2.1
layout, no capture path missed hold at ff (worst +0.10 ns). The scan flops'
checks on ``D`` carry no condition on the scan enable, so ``shift`` had
already timed and padded every register path of capture, the crossings
included, and the gap was the paths from ``scan_en``.

Four trial builds led to this run. The first kept the scan stage's tree
``dont_touch`` to the end: the gate copies of the clock stage piled onto its
leaves and its root and trunks spanned millimetres, and 10,099 enable pins
broke the 0.75 ns slew limit (up to 2.30 ns). The tree is now built again in
the clock stage on the final places and left to repair. Legalizing the
rebuilt tree together with the logic cost 0.4 ns of ``core_clk`` setup at
the clock stage (0.738 against 1.147 ns in release 2.1), so its buffers are
legalized with every other cell locked (0.961 ns). Hold repair with a
positive margin padded 76 ends that met it narrowly and added 64 cells in
the capture pass, none for a capture end, so the ECO now mends only the ends
under its margin. The ``smp_clk`` port net, whose mux is moved towards its
registers, reached 0.80 ns of slew and got a clock buffer at the port. The
tree's nets had the names of their buffers, and the parasitics of 433 nets
were mapped to the cells, so the nets were renamed.

Results
-------

============================================  ===============  ===============
figure                                        r20 (2.1)        r22
============================================  ===============  ===============
timing group of the sign-off                  PASS             PASS (8 checks)
setup, ``func``, ss / tt / ff                 +1.062 / +4.074  +0.905 / +4.227
                                              / +4.477         / +4.560
hold and removal, ``func``, ss / tt / ff      +0.360 / +0.176  +0.258 / +0.152
                                              / +0.100         / +0.097
setup, ``shift``, ss                          +9.529           +7.351
hold, ``shift``, ss / tt / ff                 +0.438 / +0.213  +0.424 / +0.211
                                              / +0.103         / +0.098
setup, ``capture``, ss / tt / ff              not timed        +7.351 / +12.658
                                                               / +14.833
hold, ``capture``, ss / tt / ff               not timed        +0.424 / +0.211
                                                               / +0.098
``scan_en`` to scan enables, setup ss /       not timed        +14.153 / +0.628
hold ff
``scan_en`` to test enables, setup ss /       not timed        +13.966 / +0.782
hold ff
``scan_en`` hold at ss, scan / test enables   not timed        +1.984 / +2.539
enable pins on the tree                       no tree          11,008 scan,
                                                               2,083 test, 0 off
``scan_en`` tree, clock stage                 repair's own     401 leaves,
                                                               33 branches,
                                                               5 trunks, a root
cells that capture alone needed               none timed       0 (clock stage),
                                                               0 (ECO)
cells added by the ECO's capture pass         none             2 ``clkbuf_1``,
                                                               7.51 um2, for two
                                                               ``shift`` port ends
clock skew (sign-off figure)                  0.556            0.593
clock slew at tt                              130.6 ps         122.5 ps
============================================  ===============  ===============

The capture pass of the ECO named the ends under its margin of 0.1 ns before
repairing: two ``shift`` ends at ff (``u_regs.have_w`` at +0.089 ns, from
``s_axil_*``, and ``u_clkctl_smp.u_stop_sync.stage1`` at +0.097 ns, from
``smp_stop_req``), left by the routing of the pass before, and no capture
end. Its two cells therefore serve ``shift``, and ``make capture-report``
classes them as port paths. Capture alone needed no hold cell in either
stage, so its hold cells have no area and no power. The scan-capture
simulation passed on the hand-off netlist of this layout (``make
scan-capture``, 32 patterns, 0 mismatches, 10,836 of 11,008 positions
compared at both values).

Worst paths
-----------

From the sign-off's own reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), by ``scripts/worst_paths.py``. Times in ns.

=======  =====  ======  ================================  ==================================  =================================================
mode     check  slack   startpoint                        endpoint                            stages
=======  =====  ======  ================================  ==================================  =================================================
func     setup  +0.905  ``u_psync.u_cordic.out_z[1]``     ``u_psync.freq_next[6][14]``        CORDIC angle into the frequency update: 13 adder
                                                                                              and XOR cells take 8.67 of 10.25 ns
func     setup  +0.999  ``u_psync.u_cordic.out_z[0]``     ``u_psync.freq_next[4][15]``        the same adder chain, 6.85 of 9.88 ns
func     setup  +1.076  ``u_psync.u_cordic.out_z[1]``     ``u_psync.freq_next[7][12]``        the same adder chain, 6.94 of 9.76 ns
func     hold   +0.097  ``u_clkctl_rec.async_rst_n_q``    ``u_stream_fifo.sent_bin[0]``       removal: reset register and its select mux
func     hold   +0.097  ``u_clkctl_rec.async_rst_n_q``    ``u_stream_fifo.sent_bin[1]``       the same
func     hold   +0.097  ``u_clkctl_rec.async_rst_n_q``    ``u_stream_fifo.sent_gray[1]``      the same
shift    setup  +7.351  ``core_rst_n``                    ``u_psync.g_oscillator[2].``        reset port to a bank gate's enable through 32
                                                          ``u_cg_freq.u_gate_3``              buffers (9.62 of 10.22 ns), long reset wire
shift    setup  +7.353  ``core_rst_n``                    ``..u_cg_freq.u_gate_2``            the same
shift    setup  +7.354  ``core_rst_n``                    ``..u_cg_freq.u_gate_4``            the same
shift    hold   +0.098  ``u_psync.snap_re[32]``           ``u_psync.snap_re[141]``            chain hop, clock-to-output alone
shift    hold   +0.101  ``u_psync.snap_im[127]``          ``u_psync.snap_im[97]``             chain hop
shift    hold   +0.105  ``u_stream_fifo.memory[195]``     ``u_stream_fifo.memory[359]``       chain hop
capture  setup  +7.351  ``core_rst_n``                    ``..u_cg_freq.u_gate_3``            as in ``shift``
capture  setup  +7.353  ``core_rst_n``                    ``..u_cg_freq.u_gate_2``            as in ``shift``
capture  setup  +7.354  ``core_rst_n``                    ``..u_cg_freq.u_gate_4``            as in ``shift``
capture  hold   +0.098  ``u_psync.snap_re[32]``           ``u_psync.snap_re[141]``            as in ``shift``
capture  hold   +0.101  ``u_psync.snap_im[127]``          ``u_psync.snap_im[97]``             as in ``shift``
capture  hold   +0.105  ``u_stream_fifo.memory[195]``     ``u_stream_fifo.memory[359]``       as in ``shift``
=======  =====  ======  ================================  ==================================  =================================================

The ``func`` setup paths at ss, which limit 83.3 MHz, are the adder chains
from the psync's shared CORDIC angle into the per-channel frequency update.
The worst capture endpoints are those of ``shift``, because capture times the
same register paths and its ``scan_en`` paths keep far more slack.

Not run in r22
--------------

Only the sign-off's timing group was run on this layout, with the capture
report and the capture simulation. The whole sign-off, the release bars, the
power and the project's other checks belong to the release run of 2.2.
``func`` setup at ss and ``func`` hold at ff came out 0.157 ns and 0.003 ns
below those of release 2.1.
