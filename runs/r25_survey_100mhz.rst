Run r25: survey of the 100 MHz grade
====================================

The survey times release 2.2 at the 100 MHz grade before anything is changed
for it. Every figure is setup in ``func`` at ss (100 C, 1.60 V) with
``core_clk`` at 10 ns and ``cfg_clk`` at 20 ns, from ``constraints/func.sdc``
of commit 7ece902 with ``CORE_PERIOD_NS=10.0``. Each layout was read as the
sign-off reads it, with its own extraction (``signoff run
signoff/flrx_100mhz.toml --only slack``), and ``scripts/timing_survey.tcl``
timed that layout and its parasitics in OpenSTA, which gave the sign-off's
worst slack and count of failing endpoints exactly. ``scripts/timing_survey.py``
grouped the endpoints.

The 2.2 layout at 10 ns
-----------------------

The layout of run r23 (commit 9cf4b91) misses::

    FAIL  slack        71 of 72 items passed
            fail setup/func/ss_100C_1v60: -1.035 ns (at least 0), u_psync.u_cordic.out_z[1]$_DFF_P_/Q
            to u_psync.freq_next[6][14]$_DFF_PP0_/D; 526 of 24612 endpoints miss, by 139.3 ns in all
    figures: period_ns=10 setup_slack_ns=-1.035 hold_slack_ns=0.096933

Slack of every endpoint (26,411, the recovery checks included)::

    ==============  =========
    slack (ns)      endpoints
    ==============  =========
    below -1.5      0
    -1.5 to -1.0    1
    -1.0 to -0.5    54
    -0.5 to +0.0    471
    +0.0 to +0.5    568
    +0.5 to +1.0    750
    +1.0 to +1.5    777
    +1.5 to +2.0    606
    +2.0 to +3.0    1171
    +3.0 to +5.0    3772

Worst slack of each class over every endpoint::

    
    ===========  =========  ================
    class        endpoints  worst slack (ns)
    ===========  =========  ================
    inside       20218      -1.035
    between      1568       -0.506
    sram_read    272        +2.573
    sram_in      440        +0.333
    gate_enable  2063       +1.302
    recovery     1621       +3.189
    port         229        +1.938

The classes are register to register inside a unit (``inside``), between
units (``between``), SRAM read data into its capture register, which has the
5 ns low phase (``sram_read``), into an SRAM (``sram_in``), the enables of the
bank clock gates (``gate_enable``), reset recovery (``recovery``) and ports
(``port``). Endpoints within 1.5 ns of failing, by the unit of the endpoint::

    unit         inside  between  sram_read  sram_in  gate_enable  recovery  port  all   failing
    ===========  ======  =======  =========  =======  ===========  ========  ====  ====  =======
    eqdemap      77      11       0          0        0            0         0     88    21
    fft          170     0        0          0        0            0         0     170   65
    psync        1301    0        0          0        10           0         0     1311  181
    rs           8       0        0          0        0            0         0     8     0
    status       41      0        0          0        0            0         0     41    9
    tracker      500     0        0          0        0            0         0     500   113
    viterbi      474     0        0          0        0            0         0     474   137
    window_ram0  0       0        0          9        0            0         0     9     0
    window_ram1  0       0        0          7        0            0         0     7     0
    window_ram2  0       0        0          8        0            0         0     8     0
    window_ram3  0       0        0          5        0            0         0     5     0
    all          2571    11       0          29       10           0         0     2621  526
    ===========  ======  =======  =========  =======  ===========  ========  ====  ====  =======

The two worst paths of each class, with their stages::

    inside (register to register inside a unit): 2571 endpoints, 523 failing
      -1.035  u_psync.u_cordic.out_z[1]$_DFF_P_/Q -> u_psync.freq_next[6][14]$_DFF_PP0_/D
              18 cells (13 adder/xor, 4 buffer, 1 logic); 9.43 ns in cells, 0.01 ns on wires, data leaves its register at 3.77 ns
      -0.941  u_psync.u_cordic.out_z[0]$_DFF_P_/Q -> u_psync.freq_next[4][15]$_DFF_PP0_/D
              21 cells (10 adder/xor, 6 logic, 5 buffer); 9.17 ns in cells, 0.01 ns on wires, data leaves its register at 3.66 ns
    
    between (between units): 11 endpoints, 3 failing
      -0.506  u_tracker.eqd_valid$_DFF_PP0_/Q -> u_eqdemap.scaled[30]$_DFF_P_/D
              32 cells (27 logic, 4 buffer, 1 adder/xor); 8.97 ns in cells, 0.01 ns on wires, data leaves its register at 3.62 ns
      -0.209  u_tracker.eqd_valid$_DFF_PP0_/Q -> u_eqdemap.scaled[29]$_DFF_P_/D
              31 cells (26 logic, 4 buffer, 1 adder/xor); 8.68 ns in cells, 0.01 ns on wires, data leaves its register at 3.62 ns
    
    sram_read (SRAM read data into its capture register): 0 endpoints, 0 failing
    
    sram_in (into an SRAM): 29 endpoints, 0 failing
      +0.333  u_fft.wq_count[0]$_DFF_PP0_/Q -> window_ram2.u_macro/din0[4]
              17 cells (10 buffer, 7 logic); 8.27 ns in cells, 0.11 ns on wires, data leaves its register at 3.87 ns
      +0.488  u_fft.wq_count[0]$_DFF_PP0_/Q -> window_ram0.u_macro/din0[31]
              18 cells (11 buffer, 7 logic); 8.05 ns in cells, 0.08 ns on wires, data leaves its register at 3.87 ns
    
    gate_enable (bank gate enables): 10 endpoints, 0 failing
      +1.302  u_clkctl_core.async_rst_n_q$_DFFE_PP0P_/Q -> u_psync.g_oscillator[2].u_cg_freq.u_gate_3/GATE
              18 cells (16 buffer, 1 mux, 1 logic); 6.40 ns in cells, 0.09 ns on wires, data leaves its register at 3.75 ns
      +1.304  u_clkctl_core.async_rst_n_q$_DFFE_PP0P_/Q -> u_psync.g_oscillator[2].u_cg_freq.u_gate_2/GATE
              18 cells (16 buffer, 1 mux, 1 logic); 6.40 ns in cells, 0.08 ns on wires, data leaves its register at 3.75 ns
    
    recovery (reset recovery): 0 endpoints, 0 failing
    
    port (ports): 0 endpoints, 0 failing
    

Every failing endpoint is a path between registers, 523 inside a unit and 3
from the tracker into the eqdemap. The worst, the psync's frequency update,
is a 16-bit ripple add from the CORDIC angle in 13 full adders and XORs
(9.43 ns of cells). No SRAM read, gate enable, recovery check or port is
within 1.5 ns of failing, and the gate enables closest to it are those that
take the core reset.

Placement at 10 ns
------------------

The netlist of release 2.2 placed with the 10 ns constraints (flow of commit
7ece902, ``make place``, ideal clocks and wires estimated from the places)
meets 10 ns: 24,576 endpoints, none failing, WNS +0.627 ns (tracker
multiplier, ``u_tracker.operand_b[2][10]`` to
``u_tracker.g_multiplier[2].u_multiplier.high_part[23]``). The miss of the
2.2 layout is therefore not logic deeper than the cycle but cells sized and
repaired for 12 ns.

Trial layouts at 10 ns
----------------------

Three trial layouts were built to ``13_eco`` in working folders and timed by
``signoff run signoff/flrx_100mhz.toml --only slack`` (the third with
``electrical`` too):

=================================================  ==========  ==========  =========  =====================
trial                                              setup (ns)  hold (ns)   failing    worst endpoint
=================================================  ==========  ==========  =========  =====================
2.2 netlist, flow of 7ece902 at 10 ns              +0.478      +0.092      0          tracker ``lag2``
netlist synthesized at 10 ns, same flow            +0.559      +0.064      0          psync ``freq_next``
as above, with the planned core reset tree         +0.559      +0.081      0          psync ``freq_next``
(flow of 716049a)
=================================================  ==========  ==========  =========  =====================

Synthesis at 10 ns gave 46,711 cells against 44,398 at 12 ns, with the same
11,008 registers. On the third trial the core reset is released 3.64 ns after
the synchronizer, against 7.17 ns on the second, and its worst recovery
slack is +5.136 ns against +1.72 ns. The worst path of the third trial is the
psync frequency update at +0.559 ns (from ``u_psync.freq[1][0]``), and no
class other than ``inside`` has an endpoint within 1.4 ns of failing.

What follows
------------

The plan in :doc:`../doc/specification` takes synthesis, placement, the clock
stage and repair at 10 ns, keeps the RTL of 2.2, and builds the core reset as
a planned tree. No multicycle path is added. The review of the plan is in
:doc:`../doc/design_review`.
