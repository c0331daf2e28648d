Area
====

The core keeps the outline of release 1.1, 2872.24 x 2211.36 um, sized for a
starting utilization of 46% at 1.3:1. Utilization is the area of the standard
cells and the macros over the core less the 250 x 200 um keep-out, which
leaves 6,301,556.65 um2. The starting figure is that of the scanned netlist
before placement. The floorplan stage measures it on the synthesized netlist
with flops at the area of their scan twins, because they are swapped after
the floorplan. Taps and fill are left out, because the core was sized from
the cells and the macros alone: (0.40 + 2.31) mm2 / 0.46 + 0.05 mm2 gives
the 5.94 mm2 of the plan with no room for taps. The spare cells that
placement adds are counted in.

``scripts/area_report.py`` computes the figure twice: on the synthesized
netlist at its scan twins, and on the scanned layout (``6_scan_stitch``),
which also holds the scan-enable buffers and the lockup latches, each with
the spare cells of the placed DEF. ``make area`` (part of ``make checks`` and
of CI) fails when either is above 46.00%, when the floorplan log prints
another figure for the netlist alone, or when an instance of the netlist is
not read as a cell of the kit. ``make area-bad`` shows each reason on its
own input: the netlist with every plain flop placed twice (49.06%), a
floorplan log that prints 44.00%, 4,000 gates renamed to another library,
and the scanned layout with 5,000 more scan-enable buffers (46.41%).

Figures
-------

The figures of 1.3 come from run r19, a rebuild of commit 261dd80 with its
own flow to ``13_eco``. Release 1.3 is the netlist of 1.2 with a metal-only
change on spare cells, so its netlist is that of 1.2. The figures of 2.0 come
from the build of commit 5472391 that run r17 signed off. ``rtl/`` has not
changed since, and the synthesized netlist of a later build has the same
sha256.

=============================================  ========  ========  ========  ========
measure                                        1.3       2.0       2.2       3.0
=============================================  ========  ========  ========  ========
netlist at its scan twins (the floorplan's)    45.95%    45.05%    45.05%    45.18%
the same with the spare cells                  46.10%    45.19%    45.19%    45.32%
scanned netlist with the spare cells           46.13%    45.22%    45.29%    45.42%
the same with the taps                         47.18%    46.27%    46.34%    46.47%
placed, with placement repair, taps out        46.96%    45.96%    45.95%    45.98%
placed, with placement repair and taps         48.01%    47.01%    47.00%    47.03%
after the back end, taps and fill out          47.32%    47.01%    46.94%    46.95%
=============================================  ========  ========  ========  ========

The figures of 2.2 come from the build of commit 9cf4b91 that run r23
signed off, by ``make area`` and from the placer's design area in
``8_place.log`` (2,961,846 um2) less the 66,216 um2 of taps. The scanned
netlist of 2.2 holds the ``scan_en`` tree that the scan stage builds before
placement, which adds 0.07 points to the starting figure. Release 2.1 has
the figures of 2.0, since its layout is the same.

The figures of 3.0 come from the build of commit 1c8c34a in run r27, by ``make
area`` and from ``8_place.log`` (2,963,651 um2 less the taps). The netlist of
3.0 is synthesized at 10 ns: 46,711 cells against 44,398 at 12 ns, with the
same 11,008 registers, and 0.13 points more at the floorplan's measure. The
core reset tree of the clock stage (90 cells, 1,505 um2) is not in the
starting figure, since the clock stage builds it after placement. The grade
adds no logic of its own, and the RTL is that of 2.2.

The 47.0% that the record of release 2.0 gave as its starting utilization is
a figure of the layout, not of the netlist. Two figures of the 2.0 build
round to it: the placer's design area after placement (``Design area 2962436
um^2 47% utilization`` in ``8_place.log``, 47.01%), which counts the 52,922
taps (66,216 um2) and the 46,598 um2 of buffers and remapped cells that
placement repair adds, and the utilization after the back end that the
figures check printed beside the starting target (47.01%). The 47.7% after
the back end in the README of 2.0 is the sign-off's figure, taps included,
over the whole core. Measured as the floorplan measures it, release 2.0 lies
at 45.22% at most and release 1.3 at 46.13%. The layout of release 1.2,
which 1.3 keeps, was above the target by 0.13 points, which its records did
not show, because they gave the target as the figure.

By class
--------

Cell area of the synthesized netlist in um2, flops at their scan twins.

======================  =======  ============  =======  ============  ==========
class                   1.3                    2.0                    change
----------------------  ---------------------  ---------------------  ----------
\                       cells    area          cells    area          area
======================  =======  ============  =======  ============  ==========
flops                   10,974   357,801.91    11,008   298,901.67    -58,900.24
clock gates             4        90.09         253      5,697.96      +5,607.87
adder cells             1,560    30,351.61     1,733    33,848.71     +3,497.10
buffers and inverters   3,425    15,621.23     3,058    13,963.39     -1,657.84
other logic and ties    28,715   184,162.88    28,336   178,882.82    -5,280.06
spare cells             1,050    9,371.49      1,005    8,969.85      -401.64
all cells               45,728   597,399.20    45,393   540,264.41    -57,134.79
macros                  10       2,307,550.57  10       2,307,550.57  0.00
======================  =======  ============  =======  ============  ==========

Adder cells are the full and half adders and majority cells (``fa``, ``ha``,
``maj3``), which carry the adders and the compressor trees of the multipliers.
The partial products of a multiplier are simple gates and count as other
logic, so multipliers have no class of their own.

The area fell by 57,135 um2 from 1.3 to 2.0, and the enable flops account for
all of it. In 1.3 synthesis mapped 6,107 registers with a hold path to the
enable flop ``edfxtp_1``, whose scan twin ``sedfxtp_1`` takes 36.28 um2
against 26.28 um2 for ``sdfxtp_1``. With the 249 bank gates of 2.0 those
registers load only when their gate opens, so 5,986 of them became plain
flops (-59,917 um2). The gates added 5,608 um2. The flops counted 34 more,
among them the registers of the 1.3 change, which 1.3 put on 16 spare flops
and which 2.0 has in its RTL. Flops fed back from their own output through a
single cell fell from 1,299 to 689.

The adder cells rose by 3,497 um2, 3,084 um2 of it in ``psync``. For its
gates, 2.0 updates the per-channel state of ``psync`` in one block per
channel, each with its own arithmetic, where 1.3 had one adder and wrote its
result to the selected channel. The adder cells that reach ``freq_next`` grew
by 1,974 um2 and those that reach ``acc`` by 831 um2. The other per-channel
counters use ``xor`` and ``inv`` cells. The combinational logic of ``psync``
as a whole grew by only 700 um2, because the multiplexers that wrote the
selected channel went.

By unit
-------

A register, clock gate or macro belongs to the unit that its instance name
begins with. Combinational cells carry no unit in the flat netlist, so each
is counted with the units of the first named cells that its output reaches,
in equal shares, and with ``top`` where it reaches only ports. The memory
wrappers are the registers and gates around the ten SRAMs. The ``top`` row
holds the logic that reaches only the ports.

====================  ============  ============  ==========
unit                  1.3           2.0           change
====================  ============  ============  ==========
``u_psync``           212,226.56    196,108.83    -16,117.73
``u_tracker``         115,131.03    107,265.97    -7,865.06
``u_fft``             51,881.16     46,194.88     -5,686.28
``u_viterbi``         49,326.76     42,034.91     -7,291.85
``u_rs``              44,671.70     41,777.39     -2,894.31
``u_stream_fifo``     26,389.83     20,805.08     -5,584.75
``u_eqdemap``         20,062.17     17,855.75     -2,206.42
``u_sample_fifo``     19,617.03     15,238.36     -4,378.67
memory wrappers       10,386.16     8,234.33      -2,151.83
``u_regs``            9,602.79      8,952.20      -650.59
``u_status``          9,757.48      8,732.12      -1,025.36
``u_deint``           7,981.64      7,886.96      -94.68
``u_axis``            5,061.82      4,739.60      -322.22
``top``               4,107.74      3,649.90      -457.84
``u_clkctl_*``        1,823.85      1,818.28      -5.57
spare cells           9,371.49      8,969.85      -401.64
====================  ============  ============  ==========

Every unit lost area. The flops fell in every unit that gained bank gates
apart from ``u_status``, whose registers were plain flops in 1.3 already. It
gained six gates (135 um2) and lost 986 um2 of logic and 175 um2 of
buffers.

After the back end
------------------

``make area`` also sorts the cells of the routed DEF by the step that added
them. Synthesized cells are counted at their final size, so the row differs
from the netlist figure by the sizing and the cells that placement remapped.

=========================  ======  ==========  ======  ==========
cells                      1.3                 2.0
-------------------------  ------------------  ------------------
\                          cells   area um2    cells   area um2
=========================  ======  ==========  ======  ==========
synthesized cells          43,071  582,006.94  43,060  529,866.93
gate copies                0       0.00        1,919   43,207.69
clock tree                 937     20,689.84   688     11,285.82
hold buffers               139     650.62      224     993.45
antenna repair             210     1,019.73    206     868.33
scan insertion             28      228.97      29      240.23
placement repair           10,302  59,836.14   9,850   58,828.92
tie cells                  72      270.26      72      270.26
spare cells                1,050   9,371.49    1,005   8,969.85
taps                       52,922  66,216.01   52,922  66,216.01
=========================  ======  ==========  ======  ==========

The gate copies are made by the clock stage (``flow/clock_gates.tcl``): a
bank whose registers span more than one group of 16 within 100 um gets a copy
of its gate for each further group, and 1,916 of the copies are
``sdlclkp_4``. The copies drive their registers without a tree below them,
and 2.0 has 249 fewer tree cells than 1.3. Placement repair is the largest addition in both
releases: 7,420 buffers (``rebuffer``) and 1,608 remapped cells in 2.0, and
8,053 and 1,869 in 1.3.

Candidates
----------

Release 2.0 meets the 46.00% with 0.78 points to spare at the higher of its
two figures, so no recovery is built for it, and none of the candidates below
changes the design. Each is listed with its first estimate at the starting
figure and with what the review of the plan (:doc:`design_review`, AR4 to
AR7) found against it.

======================  ============  =======================================================
candidate               estimate      basis and finding
======================  ============  =======================================================
keep policy             12,372 um2    synthesis of the same RTL without the policy that keeps
                        (0.20 pt)     registers equal or constant after reset: 207 fewer
                                      flops, and the 121 enable flops mapped to plain flops
                                      (about 1,211 um2 of the figure). Rejected as it
                                      stands, because bit 4 of three Gray pointers merges
                                      into the binary pointers that the crossings do not
                                      list, and one ``read_pending`` would serve four SRAM
                                      wrappers 0.9 mm apart (AR5)
shared adders in        700 to        the adder cells of ``freq_next`` and ``acc`` less the
``psync``               2,800 um2     multiplexers that one shared adder needs again; no case
                                      was found that breaks the 16-cycle slot (AR6)
hold paths left         about         395 ``a22o_1`` hold multiplexers (3,460 um2) and the 121
                        4,500 um2     enable flops, 90 of them in ``u_rs`` (10.01 um2 each
                                      against a plain flop), less the gates that would hold
                                      them. The other flops fed back through one cell are
                                      counters, adders and registers kept on the free clock,
                                      such as the reset registers of ``u_clkctl_*`` (AR7)
gate drive              623 um2       ``sdlclkp_2`` in place of ``sdlclkp_4`` saves 2.50 um2
                                      on each of the 249 bank gates. Rejected, because at the
                                      38 fF of a group it gives 0.202 ns of clock slew at tt
                                      against the limit of 0.15 ns, and each gated register
                                      would come about 0.068 ns later at ss, against
                                      0.089 ns of kept ``scan_clk`` margin (AR4)
======================  ============  =======================================================

Word lengths were not narrowed. The two candidates that the review left open
come to between 5,200 and 7,300 um2, or about 0.1 points.
