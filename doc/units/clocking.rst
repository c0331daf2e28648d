Clock control
=============

Each of the four clock domains (``core``, ``cfg``, ``smp``, ``rec``) has one
instance of ``clkctl``: ``u_clkctl_core``, ``u_clkctl_cfg``,
``u_clkctl_smp`` and ``u_clkctl_rec``. The domain clock passes a clock mux,
where ``scan_mode`` selects ``scan_clk``, and then splits into two branches.
The ungated branch (``clk_free``) clocks the stop controller, the reset
synchronizer and the port shell of the domain. The other branch passes one
root gate and becomes the domain clock (``clk_gated``) for everything else.
No clock path reconverges.

Ports
-----

==============  ===  ===========================================================
port            dir  meaning
==============  ===  ===========================================================
``clk_in``      in   domain clock from its top-level port
``scan_clk``    in   scan shift clock
``scan_mode``   in   selects ``scan_clk``, opens the gate, bypasses the resets
``rst_in_n``    in   raw domain reset from its top-level port, asynchronous
``stop_req``    in   stop request from its top-level port, asynchronous
``clk_free``    out  ungated branch after the clock mux
``clk_gated``   out  gated branch after the root gate
``rst_n``       out  domain reset, asserted asynchronously, released at an edge
``rst_sync_n``  out  domain reset, asserted and released at edges
``stop_ack``    out  stop acknowledge, to the top-level ``*_stop_ack`` port
``running``     out  the domain is running and out of reset
==============  ===  ===========================================================

Stop and restart
----------------

``stop_req`` passes a two-flop synchronizer (``u_stop_sync``) and sets the
state register ``clock_on`` to its inverse. ``clock_on`` drives the enable of
the root gate, a ``sky130_fd_sc_hd__sdlclkp_4`` whose latch is open while the
clock is low. A change of ``clock_on`` at one rising edge is therefore taken
by the latch in the following low phase, and the gate holds the clock low
from the next rising edge. Only whole high phases pass.

Counted in rising edges of ``clk_free`` after the request, the first stage
takes the request at edge 1, ``clock_on`` falls at edge 3 and edge 4 is the
first one held. A metastable first stage can add one edge, so the clock is
held at most five cycles after the request against the limit of six.
``stop_ack`` is ``clock_on`` delayed by one register, so it rises at the first
held edge. When the request falls, ``clock_on`` rises three or four edges
later, the next edge passes the gate as a whole pulse and ``stop_ack`` falls
at that same edge.

The synchronizer, ``clock_on`` and ``stop_ack`` have no reset. A reset
therefore neither cancels nor delays a stop, and the gate enable changes only
at a clock edge. Their value after power-up is settled after three edges of
``clk_in``, before the reset of the domain can end.

``running`` is ``~stop_sync & clock_on`` and the state of both resets. It
falls with the synchronizer output, one edge before ``clock_on``. A port shell
that takes a transfer at an edge while ``running`` is high can rely on that
edge and the next one passing the gate, so the gated logic sees the transfer
in time. ``running`` falls at once with ``rst_n`` and rises at the edge at
which both resets end.

Reset
-----

``rst_in_n`` clears the two flops of ``reset_sync`` asynchronously, and the
chain releases ``release_n`` two edges after ``rst_in_n`` rises. Every reset,
however short, thus holds ``release_n`` low over at least one full cycle.
``release_n`` passes a second two-flop synchronizer (``u_reset_assert``),
whose output starts the synchronous reset at an edge.

A reset given while the domain is stopped reaches the asynchronously reset
registers at once, but the synchronously reset registers only change when the
gated clock runs. ``clkctl`` therefore counts the edges that pass the gate
while the synchronous reset is applied and releases the domain only after two
of them. The counter is cleared by ``release_n`` and counts from its release,
so the two edges overlap the second synchronizer when the clock runs through
the reset. Both outputs are released at the same edge: ``rst_sync_n`` from
a register with no reset, and ``rst_n`` from a register that ``release_n``
clears and that is set only in the cycle in which ``rst_sync_n`` rises. A
domain whose clock is stopped stays in reset, and its port closed, until its
clock runs again.

==========================================================  ==================
event (edges of ``clk_free`` with the domain running)       edges
==========================================================  ==================
``rst_in_n`` falls to ``rst_n`` and ``running`` low         none
``rst_in_n`` falls to ``rst_sync_n`` low                    3
``rst_in_n`` rises to ``rst_n`` and ``rst_sync_n`` high     5
a pulse shorter than a cycle to both resets high            6
gated edges with both resets applied, at least              2
==========================================================  ==================

``rst_sync_n`` is meant for the registers that the other of the two
synchronous domains reads (the configuration registers read by the core, and
core status read by the AXI4-Lite slave). All other control state takes
``rst_n``. Datapath registers take no reset.

Scan mode
---------

With ``scan_mode`` high, the clock mux selects ``scan_clk`` for both branches,
the gate is held open through its ``SCE`` pin, and ``rst_n`` and
``rst_sync_n`` follow ``rst_in_n`` directly. ``scan_mode`` must be static in
functional use. A change of it while the clocks run can cut a pulse short.

Kit cells and wrappers
----------------------

Kit cells appear only inside these wrappers, and the synchronizers are
named modules, so that the flow and the crossing check can find them by
module name.

================  ===============================  =============================
wrapper           contents                         use
================  ===============================  =============================
``clock_mux``     ``sky130_fd_sc_hd__mux2_4``      scan clock mux
``clock_gate``    ``sky130_fd_sc_hd__sdlclkp_4``   root gate, ``SCE`` on
                                                   ``scan_mode``
``lockup_latch``  ``sky130_fd_sc_hd__dlxtn_1``     scan chain crossing between
                                                   trees, open while ``clk``
                                                   is low
``sync_2ff``      two flops of plain RTL           every synchronizer
``reset_sync``    two flops with asynchronous      reset release chain
                  clear, scan bypass
================  ===============================  =============================

Connection at the top
---------------------

Each instance takes its domain's ports as ``clk_in``, ``rst_in_n`` and
``stop_req``, and drives its ``*_stop_ack`` port. All four take
``scan_clk`` and ``scan_mode``.

=================  ============================================================
output             connected to
=================  ============================================================
``clk_free``       port shells: ``u_regs`` (cfg), ``smp_clk_free`` of
                   ``u_sample_fifo``, ``rec_clk_free`` of ``u_axis``. Nothing
                   else
``clk_gated``      every other register of the domain, the SRAM wrappers of
                   the core, and the FIFO sides (``core_clk``, ``smp_clk``,
                   ``rec_clk`` of the FIFOs)
``rst_n``          every asynchronously reset register of the domain, the
                   port shells and the FIFO sides included
``rst_sync_n``     the synchronously reset registers read across the ``cfg``
                   and ``core`` boundary
``running``        the port shells: ``u_regs`` (cfg), ``smp_running`` of
                   ``u_sample_fifo``, ``rec_running`` of ``u_axis``
=================  ============================================================

The ungated branch and the gated tree of one domain must form one skew group,
with the ungated branch delayed to the insertion delay of the gated tree, so
that the domain skew limit and removal at the fast corner hold across both.
The constraints must bound ``stop_req`` to the first stage of ``u_stop_sync``
by a maximum delay with the hold check cut, and time ``rst_n`` and the
``release_n`` clear by recovery and removal.

Assertions
----------

``clkctl`` carries four concurrent assertions on the edges of ``clk_free``.
They are written as cycle properties, because a measure of the pulse width
in time would need ``$realtime`` in the RTL. The unit testbench measures it in
time.

============================  ==================================================
assertion                     property
============================  ==================================================
``held_after_request``        a request seen at six falling edges in a row
                              finds the high phase before the sixth held
``held_while_acknowledged``   no high phase passes while ``stop_ack`` is high
``whole_phase_on_restart``    when ``stop_ack`` falls, the high phase that
                              follows passes
``rise_with_free_clock``      the gated clock rises only together with
                              ``clk_free``
============================  ==================================================

Unit tests
----------

``tests/units/clocking/clkctl_tb.sv`` drives one ``clkctl`` at 12 ns with the
kit cell models. It requests stops at eight phases of the clock, stops and then
resets, resets and then stops, gives 1 ns reset pulses at six phases, takes
a reset of 30 ns and one of 1 ns that begin and end while the domain is
stopped, and checks scan mode and the lockup latch. After such a reset the
release may come at the third gated edge after the restart at the earliest,
so that the domain has run two whole cycles in reset. Every gated pulse is measured in time
against 45% of the period, and every release of ``rst_n`` is checked for two
gated edges with both resets applied and for ``rst_sync_n`` rising at the same
edge. ``make -C tests/units/clocking`` runs it in the simulator and in
Verilator.

=========================================  ===================================
result                                     value
=========================================  ===================================
checks passed, simulator and Verilator     147 of 147
worst stop latency seen                    4 edges (limit 6)
shortest gated pulse                       no pulse under 45% of the period
=========================================  ===================================

The testbench was seen to fail on a copy of ``clkctl`` that releases the
reset without counting gated edges, and ``make -C tests/units/clocking
mutant-21`` shows it failing on a copy whose edge count starts at one. Metastability is not simulated, so the
fifth edge of the stop latency is derived above and not measured.
