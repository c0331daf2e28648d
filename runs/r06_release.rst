r06: release bars
=================

The layout of r05 (commit 8916bab), in the same checkout and build folder,
was judged with the release bars::

    signoff run signoff/flrx.toml -j 12 --release --out build/signoff/release

The run took 28 minutes. Verdict: SIGNOFF PASS, 30 checks passed, and
frozen, rebuilt, levels and faults have nothing to judge. The record check,
which r05 wrote, passed all 18 figures within 2%. The release bars raised no
item beyond those of r05, so nothing was added to ``signoff/pending``.

Excerpt of the log::

  PASS  mutants      2 of 2 items passed, 772 s
  PASS  lvs          12 of 12 items passed, 1026 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS flrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release note is ``doc/release_1.0.rst``.
