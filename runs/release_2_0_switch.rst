====================================================
Record of runs SW1, SW2 and RB1: switch and rebuild
====================================================

1. Switch of the sources
========================

Release 2.0 starts from the merged sources: the lock holds release 1.2's
RTL with the illegal-operation change of release 1.3 and release 1.0's
bench with the changes of releases 1.3 and 1.6, and each configuration's
lock check fails until the project holds equal copies. The switch copied
the lock into ``rtl/`` and ``tb/`` with its list of open items
(``tb/pending``, which replaces ``signoff/pending``), applied the model and
case patches of release 1.3 to ``model/`` and ``tests/cases/``, and took the
stages of releases 1.3 to 1.6 out of the build with their configurations and
views. The copies equal the patched sources that release 1.6 built in
``build/eco/src_135``. In the switch the slice was built by release 1.2's
flow on the merged RTL.

.. table:: CI runs of the switch

   =====  ========================  ==========  ==========================================================
   Run    Commit                    Time        Result
   =====  ========================  ==========  ==========================================================
   SW1    first switch commit       14 min 58   2 failures not listed: ``check-faults-links``,
                                    s           ``check-faults-folds``; exit 2
   SW2    ``f9aa013``               12 min 14   pass with 1 listed failure (``check-faults-folds``,
                                    s           row ``supply_pins_release_1_2``); exit 0
   =====  ========================  ==========  ==========================================================

Both ran ``.ci/run`` in a fresh clone with an empty build folder and an
empty ``HOME``. In SW1 the link fault run used a fixed neighbour skew of
0.55 ns, set just beyond release 1.6's window at fast (+0.494 ns), and the
switch layout's window reached +0.563 ns, so the fault case passed. The
fold fault run failed in its first part, the arrangement check's
narrow-channel case, which passed because the switch layout's supply pins
were release 1.2's TopMetal2 straps and none faced a channel. The first
switch commit was amended before it was shared: the link and fold fault runs
now take their skew and extra delay from the layout's own window reports,
and the supply pin miss was listed for as long as release 1.2's flow built
the slice. SW2 is the CI run of the amended switch commit, which is the
first commit of release 2.0. Its timing-only sign-off run at 7.4 ns found
-0.183 ns on the PE SRAM reads, which was listed as well.

2. Rebuild of release 1.6
=========================

Run RB1 rebuilt release 1.6 from a fresh clone of its commit ``7fddd42``
with an empty build folder: ``make handoff`` and then ``make handoff-dual``,
in 5 min 34 s on four threads, with 10 min 45 s of processor time. The 24
hand-off files of release 1.5 equal the sums of ``runs/handoff_1_5.sha256``,
the 14 files of the two-grade slice that the release 1.6 notes publish
(section 1.4 at that commit) equal their sums, and the 12 tile files of the
two-grade hand-off equal release 1.5's. Release 1.6's sign-off was not run
again: at ``7fddd42`` the files ``rtl/slice/pea_seq.sv``,
``tb/pea_slice_tb.sv`` and ``tb/pea_tb_pkg.sv`` differ from the locked
copies and ``tb/pending`` is missing, so its lock check fails against the
release 2.0 sources. Its record stays that of runs F39 to F48.

The commands, from an empty folder::

    git clone REPOSITORY conchoid-pea && cd conchoid-pea && git checkout 7fddd42
    mkdir -p /var/cache/conchoid-pea-1.6 && ln -s /var/cache/conchoid-pea-1.6 build
    make handoff && make handoff-dual
    grep -v '^#' runs/handoff_1_5.sha256 | (cd build/handoff && sha256sum -c -)
