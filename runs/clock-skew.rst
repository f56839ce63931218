Flat clock skew and the port registers, runs route-10 to route-12
=================================================================

The flat clock check (``scripts/check_clock``) on the layout of ``route-10`` found the skew of
``clk`` over the whole block above the specification's 0.7 ns::

    check_clock: clk: 12770 sinks, insertion 4.034 to 4.819 ns, skew 0.784 ns
    check_clock:   latest u_drain.head_q[31]$_DFFE_PP0P_/CLK, earliest u_cluster1/u_store.u_way0_hi.u_macro/A_CLK
    check_clock: MISS clk skew 0.784 ns over 0.7 ns
    check_clock:   report_ready: 74 registers, 4.387 to 4.819 ns (mean 4.739)
    check_clock: MISS report_ready registers at 4.387 to 4.819 ns, over 0.7 ns from 5.1 ns

The sign-off of the top passes without it, since sign-off counts only the top's own registers.
Inside each partition the store macros are clocked about 0.35 ns ahead of the partition's
registers, and the top's port registers have a chain of their own (a delay cell and a buffer,
about 0.4 ns) that puts them at the late end. The earliest macro and the latest port register
then lie 0.78 ns apart. The registers behind ``rpt_ready``, which ``route-8`` had put on the
plain tree, were also the earliest port registers, 0.71 ns ahead of the neighbours' 5.1 ns.

Both runs below rebuilt the top alone, in a separate checkout on top of commit 4a2962b. The
partition came out byte for byte as in ``route-10``.

Run ``route-11`` delayed the four partitions' clock pins after the tree by a delay cell and a
buffer, and gave the registers behind ``rpt_ready`` one buffer. The skew fell to 0.511 ns, but
the partitions hold three quarters of the block's registers, so the flat mean arrival, from
which the port budgets count, moved 0.2 ns later. The ``rpt_ready`` paths then failed flat
timing::

    check_flat_timing: func   slow  setup     -0.109     -0.574
    Endpoint: u_drain.head_q[54]$_DFFE_PP0P_
                            4.775    4.775   clock network delay (propagated)
                            4.100    8.875 ^ input external delay

Run ``route-12`` left the partitions' pins alone and made the port registers' chain two buffers
(``sg13g2_buf_2`` and ``sg13g2_buf_4``), which puts them about 0.25 ns late instead of 0.4 ns.

Results
-------

=================================  ==============  ==============  ==============
Flat figure                        route-10        route-11        route-12
=================================  ==============  ==============  ==============
clk insertion (ns)                 4.034 to 4.819  4.332 to 4.843  4.039 to 4.683
clk skew (ns, limit 0.7)           0.784           0.511           0.644
Lane input registers (ns)          4.710 to 4.743  4.706 to 4.741  4.644 to 4.683
Report output registers (ns)       4.768 to 4.819  4.772 to 4.812  4.618 to 4.662
Registers behind rpt_ready (ns)    4.387 to 4.819  4.544 to 4.812  4.520 to 4.662
Flat setup, func, slow (ns)        +0.056          -0.109          +0.154
Flat hold, func, fast (ns)         +0.052          +0.014          +0.052
Top setup after routing (ns)       +0.041          +0.033          +0.059
Top hold after routing, fast (ns)  +0.109          +0.111          +0.110
=================================  ==============  ==============  ==============

Run ``route-12`` meets the skew limit with 56 ps to spare. The report outputs now leave 0.44 to
0.48 ns ahead of the neighbours' 5.1 ns clock. Finding R8 of the design review puts the DMA
flop's hold margin at about 0.5 ns (1.3 ns early failed it by 0.8 ns), so that interface keeps
only a few tens of ps, and the integration notes say so. A better balance would clock the
partitions' store macros later, which finding R12 ruled out for hold into the macros, or would
lift the top's tree as a whole while keeping every sink under 5.1 ns.
