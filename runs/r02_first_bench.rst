r02: first bench runs on the integrated RTL
===========================================

The twelve bench runs were first run on the integrated RTL of commit 187c45f
with ``signoff run signoff/flrx.toml --only lock,design,bench``. Nine of 19
items passed. Most runs reported no lock on the full-rate case, the workload
delivered some packets as uncorrectable, and the AXI4-Lite checker saw the
write address and data taken in different cycles.

Cause and fix
-------------

=========================================  ===========================================  ==========
failure                                    cause                                        fixed in
=========================================  ===========================================  ==========
no lock, wrong packets in ``workload``     ``CHCFG[c]`` at word 4 + c was indexed by    487fa71
                                           the low address bits, so each channel took
                                           another channel's configuration
first access after a reset at 7 cycles     the gated-edge counter waited for the        487fa71
                                           second synchronizer, adding two edges
unknown stream data (four-state runs)      the tracker multiplied an unwritten slot     487fa71
                                           whose weight was zero
address and data taken apart               the interface text asked for them together;  db60e8c,
                                           it now takes them independently, as the      917c191
                                           RTL does, and the checker follows it
``GAPS`` read before the gap sample        a race in the bench                          917c191
=========================================  ===========================================  ==========

After the fixes all twelve runs pass in Verilator (19 of 19 items) and in the
four-state simulator, and the workload prints ``FIGURE cycles_per_sample
16.00``. Coverage over all runs is 98.6% of lines and 96.6% of branches, and
the gate simulation passes on the synthesized and the placed netlist (24 of
24 items).

Lines from the reports::

    FAIL  bench        9 of 19 items passed, 28 s
            fail run/test=stopreset: ... stopreset: no lock
    PASS  bench        19 of 19 items passed, 29 s
    PASS  coverage     3 of 3 items passed, 33 s
    PASS  gatesim      24 of 24 items passed, 168 s
