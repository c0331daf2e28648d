Timing constraints
==================

The block is timed in three modes, each with its own SDC file in
``constraints/``. ``func.sdc`` holds the functional mode, ``shift.sdc`` the
scan shift mode and ``capture.sdc`` the scan capture mode. Each sources ``electrical.sdc`` for the drive, load, slew limit
and derates, and ``/opt/signoff/sdc.tcl`` for the port budgets, which count from
the mean clock arrival at the registers. The files are read from the root of
the repository. Synthesis and every layout stage read ``func.sdc``. The flow
holds every mode to ``check_setup`` on the placement (``make modes``).

Clocks
------

Every SDC clock is named after its port. Uncertainty is 3% of the period for
setup and 50 ps for hold.

=============  =======  =========  ===========  ==========  =====================================
clock          mode     period ns  setup ns     hold ns     notes
=============  =======  =========  ===========  ==========  =====================================
``core_clk``   func     12.0       0.36         0.05        main datapath, status and interrupt
``cfg_clk``    func     24.0       0.72         0.05        waveform {0 12}, timed with core_clk
``smp_clk``    func     50.0       1.5          0.05        asynchronous to the others
``rec_clk``    func     20.0       0.6          0.05        asynchronous to the others
``scan_clk``   shift    40.0       1.2          0.05        every tree in shift
``scan_clk``   capture  40.0       1.2          0.05        every tree in capture
=============  =======  =========  ===========  ==========  =====================================

``cfg_clk`` is ``core_clk`` divided by two outside the block with its rising
edges aligned. It is declared as its own clock on its port and is timed
against ``core_clk`` with no clock group, so paths between the AXI4-Lite
registers and the core are checked as synchronous paths. One of them is the
core domain's reset, which masks the reads of the core registers: its release
is timed from ``core_clk`` into the read data register like the other reads,
and its fall from ``core_rst_n`` comes under the bound of that port. Clocks are ideal
until the variable ``clock_tree_built`` is set, after which the SDC propagates
them and must be sourced again so that the port budgets take a reference pin.

Modes
-----

In ``func`` the case analysis holds ``scan_mode``, ``scan_en``, ``scan_in`` and
``scan_clk`` at 0, which selects the functional clock at each clock mux and the
synchronized resets. In ``shift`` it holds ``scan_mode`` and ``scan_en`` at 1,
and the four functional clocks at 0, so that ``scan_clk`` drives every tree,
every root gate is open and the reset synchronizers are bypassed.

``capture`` follows the test protocol of the specification. It holds
``scan_mode`` at 1 and the functional clocks at 0, as ``shift`` does, but
leaves ``scan_en`` free. ``scan_en`` takes the budget of the scan inputs, so
its paths to the scan enable of every flop and to the test enable of every
bank and SRAM port clock gate, copies included, are checked for setup to the
capture edge and for hold after the last shift edge. The root gates keep
``scan_mode`` as their test enable. Every path between registers then runs
on ``scan_clk`` alone, those between the four functional domains and those
to and from the SRAMs included, and is checked for setup at ss and for hold
at ss and ff. There is no clock group and no exception between registers.

Port budgets
------------

Delays are given from the mean clock arrival (``at_mean_arrival``). Every
minimum delay is 0 ns. Every input, clocks included, is driven by
``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF.

==============================================  =======  ========  ==========  ===========
ports                                           mode     clock     input ns    output ns
==============================================  =======  ========  ==========  ===========
``s_axil_*``                                    func     cfg_clk   10.0        12.0
``sample_*``                                    func     smp_clk   20.0
``m_axis_*``                                    func     rec_clk   9.0         9.0
``status_lock``, ``irq``                        func     core_clk              5.4
``scan_in``, ``scan_out``                       shift    scan_clk  16.0        16.0
functional inputs (``sample_*``, ``s_axil_*``,  shift    scan_clk  16.0
``m_axis_*``, ``*_stop_req``)
resets (``*_rst_n``)                            shift    scan_clk  20.0
``scan_en``, ``scan_in``, ``scan_out``          capture  scan_clk  16.0        16.0
functional inputs, as in ``shift``              capture  scan_clk  16.0
resets (``*_rst_n``)                            capture  scan_clk  20.0
==============================================  =======  ========  ==========  ===========

In ``shift`` and ``capture`` the resets change only at a falling edge of
``scan_clk``. With the synchronizers bypassed they reach every reset pin
directly, so recovery is timed to the next rising edge and removal to the
one before.

In ``shift`` the tester holds the functional inputs steady, and they are timed
from ``scan_clk`` with the budget of the scan inputs. Release 2.0 first held
them at 0 by case analysis, as 1.3 did. That made the enables of some bank
clock gates constant 0 (the AXI4-Lite write and read address and data
registers, the sample FIFO input register), and OpenSTA, reading the hand-off
views, then took those gates as closed although their test enable
(``scan_en``) is 1: 61 registers had no clock and 509 endpoints were
unconstrained in ``shift`` (``make handoff-check``). The sign-off's timer
propagated the clock through the same gates. The functional outputs are
bounded like asynchronous outputs (below), since the specification gives them
no budget in that mode.

Exceptions
----------

Every exception carries its reason in a comment right above it. No clock group
and no false path on setup is used, so each crossing keeps a bound.

=========================================  =======  ==================================  ============================================
paths                                      mode     constraint                          reason
=========================================  =======  ==================================  ============================================
``*_stop_req`` to its synchronizer         func     max delay of one domain period,     asynchronous request into a two-flop
                                                    hold cut                            synchronizer
``*_stop_ack`` outputs                     func     max delay of one domain period,     read asynchronously by the requester
                                                    hold cut
``*_rst_n`` to the reset synchronizers     func     max delay of one domain period,     asserted asynchronously, released through
                                                    hold cut                            the synchronizers
functional outputs                         shift    max delay 40 ns, hold cut           follow the shifting flops, not strobed
functional outputs                         capture  max delay 40 ns, hold cut           not strobed in capture
smp and core, core and rec, both ways      func     max delay 12 ns, hold cut           Gray pointers and packet counts into
                                                                                        synchronizers
=========================================  =======  ==================================  ============================================

The asynchronous ports take a zero input or output delay on their domain's
clock only so that they start or end the paths that these bounds time. The
crossing bound of 12 ns is one ``core_clk`` period, which keeps the bits of a
pointer within one capture cycle of each other on either side.

Derates and limits
------------------

Cell and net delays are derated by 5% early and late. The SRAM macros have
typical views only, so their cell delays are derated by 10% (figures that rest
on them are estimates).

The SRAM Liberty limits the transition on the address and mask pins to
0.04 ns, which no cell can drive and which stops repair. The flow therefore
reads run-time copies of the SRAM Liberty without that limit (made under
``build/flrx/views`` and never committed), and the SDC sets a maximum
transition of 0.75 ns on the whole design, which then binds those pins. The
sign-off configuration lists the pins as macro pins held to the SDC limit:
``addr0``, ``addr1`` and ``wmask0`` of each of the ten SRAM instances.
