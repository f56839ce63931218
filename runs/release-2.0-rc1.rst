Release run release-2.0-rc1: signed off, not released
=====================================================

A fresh clone of commit df9666d with an empty build folder ran exactly ``make signoff
SIGNOFF_FLAGS=--release`` in 39 min 35 s. It rebuilt both levels byte for byte as in the working
folder (route-14's partition, route-15's top), and gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fce_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fce: 31 passed; not applicable: frozen, rebuilt, faults

and every project script passed (``checks-8``: flat timing +0.385 ns setup and +0.005 ns hold,
clk insertion 4.434 to 5.032 ns). The partition's run is ``signoff-16`` and the top's
``signoff-17``. ``make handoff HANDOFF_RUN=release-2.0`` and ``make handoff-check`` followed; the
partition's timing models were within 0.0114 ns of flat timing at every corner.

The manifest marked the top's LEF as changed against release 1.1, although the outline and pins
should have been those of release 1.1. Comparing the PINS sections of release 1.0's top DEF and
this one showed 289 of the 342 signal pins moved (``route-16.rst``). The run was therefore not
taken as the release: the top was laid out again with its pins as released (``route-16``) and
signed off in the working folder (``signoff-18``, SIGNOFF PASS, setup +0.512 ns, hold +0.115 ns),
every project script passed on it (``checks-9``), and the release run was made again
(``release-2.0``).
