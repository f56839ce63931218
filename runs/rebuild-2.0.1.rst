Rebuild of release 2.0.1 beside its own lock
============================================

Release 2.0.1 was rebuilt once from its release commit, as its release note gives it, to show
that it stays buildable now that ``main`` builds 3.0. The 3.0 lock holds a bench that commit
cbabeaa does not have, so the clone stood beside a lock folder holding only the two limits
files, ``signoff/fce.limits.toml`` and ``signoff/fce_cluster.limits.toml``, as they stood at
2.0.1 (they have not changed since).

Commands
--------

In a fresh clone of commit cbabeaa with no build folder, beside that lock::

    make signoff SIGNOFF_FLAGS=--release      # 31 min 11 s, exit 0
    make handoff HANDOFF_RUN=rebuild-2.0.1    # exit 0

``make signoff`` rebuilt release 2.0, matched it with 2.0's checksums, made the 2.0.1 change on
it and signed off both levels with the release bars::

    release_match: PASS: 12 files equal release 2.0
    SIGNOFF PASS fce_cluster: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS fce_init: 32 passed; not applicable: rebuilt, faults

Every project script of that commit passed on the changed top (``check_floorplan``,
``check_scan``, ``check_xprop``, ``check_clock``, ``check_flat_timing``, ``check_interface``,
``check_rc``, ``check_stage_margin``, ``check_utilization``, ``check_tech``). That commit
predates the bench's fault check, so the listed FLUSH fault was not run.

Checksums
---------

``flow/handoff/release_match.py`` compared the 21 hand-off files and the 6 layout files of the
rebuild (the changed top's database, the partition's database and DEF, and the partition views
that the top's layout read) with ``runs/release-2.0.1.manifest.tsv`` and
``runs/release-2.0.1.layout.tsv``::

    release_match: fce.def                build/handoff/fce.def                         d0478769ca9ba18e same
    release_match: fce.gds                build/handoff/fce.gds                         8957dad39314b1cd same
    release_match: fce_cluster.def        build/fce_cluster/final.def                   b62b8e188af13c18 same
    release_match: PASS: 27 files equal release 2.0.1

The sign-off command on this machine is version 1.6d, later than the one of the release run,
and it passed the same layouts with the same bars.
