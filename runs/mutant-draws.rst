Mutants of the changed top under other draws, run mutant-draws
==============================================================

Sign-off's mutant check of ``signoff/fce_init.toml`` draws 30 mutants over all modules and 20
more in control logic. Its default draw passes in every run of release 2.0.1 (28 of 30 and 19 of
20 caught in run ``init-bench``), but it put no mutant on ``init_q``. To see whether another draw
would, and how far the default figure speaks for the bench, the check was run alone with four
other seeds on the patched tree at commit d07a61e, three jobs each::

    signoff run signoff/fce_init.toml -j 3 --only mutants --seed N --out build/signoff-mutants/seedN

====  ==============================  ============================  =========
seed  all modules (bar 26 of 30)      control logic (bar 14 of 20)  result
====  ==============================  ============================  =========
2     23 caught, 1 proved equivalent  16 caught                     FAIL
3     24 caught, 1 proved equivalent  16 caught, 1 set aside        FAIL
4     26 caught                       16 caught, 1 proved           PASS
5     22 caught                       17 caught                     FAIL
====  ==============================  ============================  =========

From seed 5::

    FAIL  mutants      1 of 2 items passed, 846 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

No draw put a mutant on ``init_q`` or its decode. The draws that reached ``fce_regs`` hit the
permutation registers, the index decode of their clock gates, ``capture``, ``write_access`` and
``enable_q``, and the bench caught each of them.

Over the four draws 40 mutants survived, 33 of them in the partitions' hot array (17) and store
(16). The other seven are in ``fce_lane.sv`` and ``fce_cluster_input.sv`` (two each),
``fce_report_queue.sv``, ``fce_sync.sv`` and ``fce_ahb_bridge.sv``. Six are lost resets of registers that are loaded
before they are read (``u_lane0.lane_data``, ``c1_drop``, ``replaced``, ``c3_valid``, ``c3_key``
and ``u_request_sync.stage1_q``), which a bench that starts from zeros cannot see. Most of the
others are stuck terms of the hot array's victim and merge selection (``victim_head``,
``partner``, ``candidate``, ``victim_first_cover``) and of the store's slot choice
(``take_slot``, ``promote_store``, ``c3_way``).

This is a weakness of the bench, not of the change. Release 2.0's bench is the same outside the
``INIT`` cases, and seed 2 on the released configurations gave the same picture:

============================  ==============================  ============================  ======
configuration, seed 2         all modules (bar 26 of 30)      control logic (bar 14 of 20)  result
============================  ==============================  ============================  ======
``signoff/fce.toml``          23 caught, 1 proved equivalent  16 caught                     FAIL
``signoff/fce_cluster.toml``  24 caught                       17 caught                     FAIL
============================  ==============================  ============================  ======

The survivors of these draws have no better test yet. Seeds 3 to 5 were not run on the released
configurations.
