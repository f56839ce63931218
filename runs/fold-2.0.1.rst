Fold of release 2.0.1 into the sources (release 3.0)
=====================================================

Release 2.0.1 carried its change as two patches to a copy of the tree: ``STATUS[5]`` (``INIT``)
in ``rtl/fce_regs.sv``, and the bench, model and bench-note changes that test it, carried onto
every later bench commit. Release 3.0 takes them into ``rtl/``, ``tb/`` and ``model/``, so that
the sources are the design as released in 2.0.1 with the bench as strengthened since.

The folded files were compared with the tree that release 2.0.1's own rule makes. At commit
b615a16, ``make init-tree`` copied ``rtl/``, ``tb/`` and ``model/`` to ``build/eco/init/tree``
and applied ``eco/init/01-init-rtl.patch`` and ``eco/init/02-init-bench.patch``. The same two
patches were applied with ``git apply`` to the sources of the same commit, and the two trees
were compared::

    $ for d in rtl tb model; do diff -r build/eco/init/tree/$d $d && echo "$d: no difference"; done
    rtl: no difference
    tb: no difference
    model: no difference

The same comparison against a ``git archive`` of b615a16 patched with ``patch -p1`` gave no
difference either. Four files changed: ``rtl/fce_regs.sv``, ``model/fce_model.sv``,
``tb/fce_tb.sv`` and ``tb/README.rst``. The partition's RTL is unchanged.

The SHA-256 of the bench files after the fold are those that the README recorded at b615a16
for the patched tree::

    b11ecb52d5f102c4d40c08543de4df3bc955b2a0d508bc0107cbfeb335f9b230  tb/fce_tb.sv
    234873a00e5c8ed24d0a317f9f8b59e2a46209a8fa9397fc179eee4dd3bb980a  model/fce_model.sv
    06c01148d1685cc61bfcbd30dfbf60fded7e218688a1ec1851ff7081222c6799  model/fce_partition_ref.sv
    8b55b884a7577d86486b2a105cfae8e36cd988fb37ab6a2ccda386b264f67c7f  tb/fce_tb.f

and ``signoff lock`` passes on the folded tree::

    pass files: 0 of 5 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

The specification's main part gains section *Reset flag* (under *Top*), and the section
*Metal-only ECO: init flag (release 2.0.1)* is kept as the record of the change as released.
