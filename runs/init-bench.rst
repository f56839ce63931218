Bench run init-bench: STATUS[5] INIT on the patched tree
========================================================

Release 2.0.1 adds ``INIT`` in bit 5 of STATUS as the *Baseline-FCE specification*
describes it in section Metal-only ECO: init flag (release 2.0.1). Release 2.0's RTL,
bench and model stay as they are. The change lives in two patches that ``make
init-tree`` applies to a copy of them, and every result below comes from that copy,
on ``main`` at fe9bc3c.

What changed
------------

``eco/init/01-init-rtl.patch`` adds the flop ``init_q`` to ``u_regs``, in the reset
block that already holds ENABLE, FLUSH, CLEAR and RADIUS. It takes ``rst_n`` of
``fce_regs`` as they do, sits on the ungated ``clk``, and loads
``init_q | (write_access && index_q == 10'h001 && host_wdata[5])``. The read select of
word 0x001 puts it into bit 5.

.. list-table:: STATUS, word 0x001 (byte 0x004)
   :header-rows: 1
   :widths: 14 22 22 42

   * - bits
     - release 2.0
     - release 2.0.1
     - written by
   * - 3:0
     - ``flush_busy``
     - ``flush_busy``
     - nothing
   * - 4
     - ``DRAINED``
     - ``DRAINED``
     - nothing
   * - 5
     - 0
     - ``INIT``, 0 after reset
     - a STATUS write with bit 5 set sets it, a clk domain reset clears it
   * - at rest
     - 0x00000010
     - 0x00000010, or 0x00000030 with ``INIT``
     -

``eco/init/02-init-bench.patch`` gives the model an ``INIT`` bit with the same rule,
and the bench compares STATUS against it. The flush helper now polls STATUS bits 4:0,
as a driver that sets ``INIT`` must, and then compares the whole word with the model.
The ten runs that never write the bit therefore still end every flush at exactly
0x00000010. The new cases sit in ``regs`` and ``resets``, and the twelve runs are
the same twelve as before. The patch also brings the bench's README up to date: its
run table, run times, mutation figures, a section on the ``INIT`` cases against wrong
RTL and a new weakness. Release 2.0's coverage and mutant figures in the table below
are those that the README gave for it, and its cycle counts come from main's own check
further down.

=====================================  ==============  ==============
figure                                 release 2.0     release 2.0.1
=====================================  ==============  ==============
clk cycles, ``regs``                   10,765          11,005
clk cycles, ``resets``                 9,001           9,441
clk cycles, all twelve runs            146,134         146,814
lines covered (top)                    885 of 887      887 of 889
branches covered (top)                 289 of 293      289 of 293
mutants caught, all / control          28/30, 19/20    28/30, 19/20
=====================================  ==============  ==============

Sign-off
--------

``make init-tree && signoff run signoff/fce_init.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/init-bench-signoff`` took 8 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  mutants      2 of 2 items passed, 489 s
            note: survivor 7 (all): ../../var/cache/fce-build/eco/init/tree/rtl/fce_cluster_input.sv:65: u_cluster3.u_input.c1_drop is never reset
            note: survivor 12 (all): ../../var/cache/fce-build/eco/init/tree/rtl/fce_drain.sv:38: u_drain.out_count_q[1] stuck at 0 in 'out_count_q != 3'd4', in the logic of u_drain.read_issue (Yosys's $ne, pin A, bit 1 of 3)
            note: survivor 95 (control): ../../var/cache/fce-build/eco/init/tree/rtl/fce_cluster_input.sv:32: 'cfg_site != site' stuck at 0, in the logic of u_cluster3.u_input.config_change
    SIGNOFF PARTIAL fce_init (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ...

The item lines of coverage and mutants read, cut after their counts::

    lines     99.775 % (at least 90), 887 of 889 covered
    branches  98.635 % (at least 90), 289 of 293 covered
    all       93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The three survivors are those of release 2.0, and the bench's README argues each of
them. The draw is the same as 2.0's and places no mutant in ``init_q``. All twelve
runs took 4.3 s in Verilator. The slowest was ``overrun`` at 0.48 s, about 1% of its
40 s. An earlier check on a draft of the bench, with the same cycle counts, gave the
same verdict and item lines, with 6.0 s in all and ``flush`` slowest at 0.87 s.

The same runs pass in the four-state simulator (36 s one after another, compilation
included) and in Verilator from zeros, from all ones and from random starts with
seeds 1, 2 and 3.

Main's own check, ``signoff run signoff/fce.toml -j 4 --only lock,design,bench --out
build/init-bench-main``, shows release 2.0 unchanged, with ``regs`` at 10,765 cycles
and ``resets`` at 9,001 as before::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 28 s
    SIGNOFF PARTIAL fce (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

Wrong RTL
---------

We made six copies of the patched ``rtl/fce_regs.sv`` in a scratch folder and ran
all twelve runs on each. Each build used the Verilator command line that sign-off's
bench check writes beside its log. Each copy fails, and no other run than those named
fails.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - change to ``init_q``
     - runs that fail
     - first error of the first run named
   * - written at word 0x000 instead of 0x001
     - ``regs``, ``resets``
     - ``BENCH FAIL regs: bit 5 written next to STATUS: STATUS 00000030, 00000010 expected``
   * - written at word 0x002 instead of 0x001
     - ``regs``, ``resets``
     - ``BENCH FAIL regs: bit 5 written next to STATUS: STATUS 00000030, 00000010 expected``
   * - no hold term, ``init_q <= write_access && index_q == 10'h001 && host_wdata[5]``
     - ``regs``, ``resets``
     - ``BENCH FAIL regs: INIT written with 1: STATUS 00000010, 00000030 expected``
   * - ``init_q <= host_wdata[5]`` on every STATUS write, so a 0 clears it
     - ``regs``
     - ``BENCH FAIL regs: STATUS written with 0 after INIT: STATUS 00000010, 00000030 expected``
   * - reset value 1
     - all twelve
     - ``BENCH FAIL regs: STATUS 00000030 in the first read after a clk domain reset, 00000010 expected``
   * - never reset, in an always_ff of its own without ``rst_n``
     - ``resets``
     - ``BENCH FAIL resets: STATUS 00000030 in the first read after a clk domain reset, 00000010 expected``

In ``resets`` the wrong words and the missing hold term first fail with ``INIT set
before rst_n in mid-traffic: STATUS 00000010, 00000030 expected``. With reset value
1, the ten runs that never write the bit also fail on the end of their flushes, for
example ``BENCH FAIL workload: STATUS 00000030 at the end of a flush, 00000010
expected``. A flop that is never reset starts at 0 in a two-state simulator, so only
the ``rst_n`` pulses of ``resets`` show it. From all ones, and from the random start
of seed 2, ``regs`` fails on it as well.

What failed or went unchecked
-----------------------------

* The first build of the new release trials failed on a fault of the bench: the STATUS
  trial still addressed RADIUS, so its writes at the fourth edge returned 0 and left
  ``INIT`` clear. The trial now writes the register that it is given. No check of the
  design failed.
* The copy that loads bit 5 on every STATUS write fails ``regs`` alone, and the copy
  that is never reset fails ``resets`` alone. Each of them is caught by one run.
* Sign-off's mutants say nothing about the change, because none falls in ``init_q``.
  We did not run the mutants with another seed. The six copies above were run in
  Verilator directly, not through ``signoff run``.
* The partition's function checks (``signoff/fce_cluster.toml``) name release 2.0's
  bench and were not run with the patched one. The partition's RTL does not change.
* Only the function checks ran. gatesim, equivalence and every layout check of
  ``signoff/fce_init.toml`` were not part of this run, and the configuration needed
  no change for it.
