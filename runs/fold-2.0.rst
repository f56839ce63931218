Fold of release 1.1 into the sources (release 2.0)
===================================================

Release 1.1 carried its change as two patches to a copy of the tree: the RTL of ``STATUS[4]``
(``DRAINED``) and the bench and model cases that test it. Release 2.0 takes them into ``rtl/``,
``tb/`` and ``model/``, so that the sources are the design as released in 1.1.

The folded files were compared with the tree that release 1.1's own rule makes. At commit
71e3ceb (release 1.1), ``make eco-tree`` copied ``rtl/``, ``tb/`` and ``model/`` to
``build/eco/drained/tree`` and applied ``eco/drained/01-drained-status-rtl.patch`` and
``eco/drained/02-drained-status-bench.patch``. The same two patches were then applied with
``patch -p1`` to the sources of the same commit, and the two trees were compared::

    $ for d in rtl tb model; do diff -r build/eco/drained/tree/$d <folded sources>/$d && echo "$d: no difference"; done
    rtl: no difference
    tb: no difference
    model: no difference

The diff is empty: the folded ``rtl/``, ``tb/`` and ``model/`` are the tree that release 1.1
built, signed off (runs ``signoff-9`` and ``signoff-12``) and ran in CI. Eight files changed:
``rtl/fce.sv``, ``rtl/fce_drain.sv``, ``rtl/fce_regs.sv``, ``rtl/fce_report_arbiter.sv``,
``rtl/fce_spine_queue.sv``, ``model/fce_model.sv``, ``tb/fce_tb.sv`` and ``tb/README.rst``. The
partition's RTL is unchanged.
