Sign-off of route-13, runs signoff-5 and signoff-6
==================================================

Both runs were ``signoff run signoff/NAME.toml -j N --record`` with an empty pending list and
the limits copied from the lock with the outline goal on ``die_area_um2``. ``signoff-5`` judged
the partition, which ``route-13`` left as ``route-10`` made it (commit 66b721e, 27 minutes).
``signoff-6`` judged the top of ``route-13`` (commit 8b514c1, 48 minutes, most of it DRC).

::

    SIGNOFF PASS fce_cluster: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fce: 30 passed; not applicable: frozen, rebuilt, faults, record

Two earlier starts of the top's run on layouts of the same day were stopped. The first found
``fail_data[28]`` without a port buffer::

    FAIL  electrical   18 of 19 items passed, 291 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fail_data[28]

The tree stage now keeps every buffer on a port's net (``clock-tree.rst`` gives the cause).
The second start was stopped when the same port was found unbuffered in its netlist before the
check reached it.

=====================================  =============  =============  =============
Figure                                 signoff-4      signoff-6      signoff-5
                                       top, route-12  top, route-13  partition
=====================================  =============  =============  =============
Setup, func, slow (ns)                 +0.155         +0.326         +0.359
Hold, func, fast (ns)                  +0.084         +0.107         +0.083
Hold, func, slow (ns)                                 +0.347         +0.269
Setup, shift, slow (ns)                               +3.642         +26.98
Clock latency at the registers (ns)                   4.926          1.828
Port skew (ns)                                        0.028          0.160
Static IR drop                         0.21%          0.21%          0.04%
DRC, router violations                 0, 0           0, 0           0, 0
Placed cells                           21,832         22,016         25,226
Die area (um2), goal                   5,280,000      5,280,000      1,045,106
=====================================  =============  =============  =============

Worst paths
-----------

Top, setup, slow corner. The budget of ``rpt_ready`` counts from the mean arrival, which
sign-off takes at a register clocked at 5.17 ns with the late derate::

    Startpoint: rpt_ready (input port clocked by clk)
    Endpoint: u_drain.head_q[48]$_DFFE_PP0P_
          5.1725 ^ u_arbiter.g_queue[1].u_queue.g_entry[0].entry_q[42]$_DFF_P_/CLK
          9.2725 ^ input external delay
          9.4203 ^ input6598/X (sg13g2_buf_1)
          9.8987 v hold10423/X (sg13g2_dlygate4sd2_1)
         10.3953 ^ _23889_/X (sg13g2_and3_2)
         11.2512 ^ u_drain.head_q[48]$_DFFE_PP0P_/D
         12.1623 ^ u_drain.head_q[48]$_DFFE_PP0P_/CLK
         -0.2500   clock uncertainty
         -0.3348   library setup time
          0.3264   slack (MET)

Top, hold, fast corner, into the drain macro's address::

    Startpoint: u_drain.read_index_q[6]$_DFFE_PP0P_
    Endpoint: u_drain.u_drain_lo.u_macro
          1.9939 ^ u_drain.read_index_q[6]$_DFFE_PP0P_/CLK
          2.5072   data arrival time
          0.0500   clock uncertainty
          0.3029   library hold time
          2.4002   data required time
          0.1069   slack (MET)

Partition, setup, slow corner, the store read in C2::

    Startpoint: u_store.u_way1_hi.u_macro
    Endpoint: u_store.c2_word[110]$_DFF_P_
          8.3689   data arrival time
          9.3968 ^ u_store.c2_word[110]$_DFF_P_/CLK
         -0.2500   clock uncertainty
         -0.5786   library setup time
          0.3592   slack (MET)

Partition, hold, fast corner, into a store macro::

    Startpoint: u_hot.g_victim[1].victim_q[1]$_DFF_P_
    Endpoint: u_store.u_way0_lo.u_macro
          0.7501 ^ u_hot.g_victim[1].victim_q[1]$_DFF_P_/CLK
          1.2282   data arrival time
          0.3498   library hold time
          1.1455   data required time
          0.0827   slack (MET)

Interface check (``checks-3``), ``rpt_ready`` against the DMA flop at 5.1 ns::

    Startpoint: rpt_ready (input port clocked by neighbour)
    Endpoint: u_drain.head_q[53]$_DFFE_PP0P_
            5.100    5.100   clock network delay (ideal)
            4.100    9.200 ^ input external delay
            0.145    9.354 ^ input6598/X (sg13g2_buf_1)
            0.380    9.840 v hold10423/X (sg13g2_dlygate4sd2_1)
            0.179   10.099 ^ _23873_/X (sg13g2_or2_2)
                    11.187   data arrival time
            4.630   12.130   clock network delay (propagated)
                    11.488   data required time
                     0.301   slack (MET)

The hold delay that the budget asks of ``rpt_ready`` now sits behind the port's buffer, and the
cone's buffers form a tree rather than a chain. The path takes 1.99 ns from the pin, against 2.48
ns in ``route-12``.
