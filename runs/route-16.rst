Layout run route-16: the top with its pins as released
======================================================

The hand-off of the release run of route-15 marked the top's LEF as changed against release 1.1.
Its pins were not where 1.0 and 1.1 had them: the pin placer had moved 289 of the 342 signal pins,
on the same edges, because the netlist had changed with ``DRAINED``. The partition's 125 pins
were as released. A comparison of the PINS sections of release 1.0's top DEF (rebuilt at commit
71e3ceb, equal to its release checksum ``79a4c91c82edad00``) with route-15's showed it.

The top's floorplan now places every signal pin from ``flow/fce/pins.tsv``, which
``flow/handoff/pin_table.py`` wrote from that DEF, and stops if a pin lands anywhere else
(commit 6e5bfd4)::

    FLOW: pins: 342 placed as released

The whole top was laid out again from its floorplan (commit 07322bd, about 3 minutes), and
``pin_table.py`` on its final DEF gives a table equal to ``flow/fce/pins.tsv``.

=========================  ================  ================
figure (top, layout flow)  route-15          route-16
=========================  ================  ================
setup, slow                +0.384 ns         +0.438 ns
hold, fast                 +0.119 ns         +0.116 ns
placed cells               22,603            22,464
over adjusted capacity     560               504
spare groups beside 3+     1                 0
pins as released           53 of 342         342 of 342
=========================  ================  ================

``flow/handoff/spare_room.py`` finds no spare group within 10 um of a gcell 3 or more tracks over
its adjusted capacity, and 5 of 24 within 10 um of one 1 or 2 tracks over. No gcell edge is
short of its free tracks.
