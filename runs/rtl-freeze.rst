RTL freeze
==========

The RTL of Baseline-FCE is frozen at commit f5acae5, the last commit that changed ``rtl/``. The
whole sign-off runs ``signoff-1`` to ``signoff-4`` and the project's own checks on the routed
layouts called for no change to it. Every miss came from the flow or the sign-off configuration:
the pending rows, the supply straps, the layer RC of the technology set-up and the clock of the
port registers. From here on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message. One question is open that may call for
such a change: the ``rpt_ready`` paths meet their budget only as long as it counts from the
layout's mean clock arrival (see the integration notes, section Clocks).

The testbench, the models and the documents are not frozen.

Outline
-------

The outlines are fixed with the freeze. The partition's bands no longer follow the netlist's
area, and the floorplan script only reports the starting utilization of what it is given.

==========================  ===================  ===================
Figure                      ``fce_cluster``      ``fce``
==========================  ===================  ===================
Die width (um)              760.00               3,200.00
Die height (um)             1,375.14             1,650.00
Die area (um²)              1,045,106            5,280,000
Core inset (um)             3.0                  3.0
Bands S, A and B (um)       79.38, 510.30,       spine 230, partitions
                            189.00               in a row, 40 um apart
Starting utilization        50.2% (52% target)   55.4% in the spine
==========================  ===================  ===================

The partition's starting utilization is the standard-cell area of the placed netlist (scan flops
in, no clock tree or repair buffers) over the core less the macros and their halos, as
``scripts/check_utilization`` measures it on the placed layout of run ``route-12`` (within its
two points of the target). ``scripts/check_floorplan``, which adds the planned hold delay cells
to the synthesized netlist, gives 51.3% for the partition and 55.4% for the spine.
