Run r23: release 1.4 rebuilt from its last commit
=================================================

Commit 6f72d0e, the last of release 1.4, changed the tree stage's stamp so
that it also hashes ``CTS_ARRIVAL_BAND`` and ``CTS_BRANCH_REACH``, which
the stage read without hashing, and stated that a clean build gives run
r22's layout. Run r22 was built from c717eaa, before that change. Run r23
is a fresh clone of 6f72d0e, built from an empty build folder with::

    make gds views NUM_CORES=8

It ran from 16:47 to 18:07 beside the tree trials t29 and t30 (80 minutes;
r22 took 104 alone). ``make view_checksums`` on its views against the table
in the release notes of 1.4:

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - Against release 1.4 (r22)
   * - ``stab_top.gds``
     - 62,676,904
     - equal
   * - ``stab_top.v``, ``stab_top_pg.v``
     - 6,816,884, 16,669,890
     - equal
   * - ``stab_top_slow.spef``, ``_typ``, ``_fast`` (without ``*DATE``)
     - 51,789,878 each
     - equal
   * - ``stab_top.lef``
     - 32,059
     - equal
   * - ``stab_top_slow.lib``, ``_typ``, ``_fast``
     - 83,491, 83,489, 83,492
     - equal
   * - ``stab_top_func.sdc``, ``stab_top_shift.sdc``
     - 88,553, 88,573
     - equal

All twelve views equal r22's, so the stamp change left the layout as it
was and release 1.4 rebuilds from 6f72d0e. The placed database
``3_3_place_dp.odb`` also equals r22's byte for byte (MD5
``70754f8fbbe96d458414d4d0548bcd97``), so trials t29 and t30 started from a
copy of it. The synthesized netlist ``1_synth.v`` differs from r22's only in
the source paths that Yosys writes into its attributes (``/work/r22`` and
this clone's folder); the hand-off netlist carries none of them.

Not run on r23: ``make signoff``, since no view changed.
