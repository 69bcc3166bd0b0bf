Mutant survivors
================

The run ``signoff run signoff/stab.toml --only lock,design,bench,coverage,mutants``
at commit f4f3a27 (the line buffer with one write register for each bank
channel) caught 27 of 30 mutants over all modules and 17 of 20 in control
logic. The run at commit d94d196 had caught 27 of 30 and 16 of 20, with the
same survivors and one more, a ``ref_index`` bit flipped on ``s_sof``, which
the later run did not draw. The survivors were each read against the RTL
line they name, and no legal input was found that shows them at an output.
That reading is reasoning, not a proof.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no legal input shows it
   * - Line timer ``phase == 35`` in place of 3 for the tap banks
     - The inputs are settled by phase 3 and unchanged up to 35, and reads
       start at phase 36. Only a line start inside phase 4 to 35 could tell,
       and legal streams give that only after a gap of five lines or more,
       when the period carries no output line.
   * - ``u_corr.previous`` never reset
     - It feeds the fit only for a peak at lag -24, which is a limit, so the
       value is never used. The first scoring after a reset overwrites it.
   * - ``u_smooth.reference_take`` never reset
     - A one-cycle pulse whose next value is 0 while the smoother's inputs are
       held in reset, and the smoother's clock runs during reset.
   * - Abort ignoring ``corr_load``
     - Differs only for a ``px_in_sof`` on the load edge, which no legal
       stream gives at four lanes (design review, S6).
   * - Weight unit ``start`` stuck at 1
     - The correction holds while the weight clock runs, and recomputing
       from it gives the same weights.
   * - ``rec_meas_x`` loaded on every cycle
     - The measured field can only change between the fit and the record
       write on a frame with no reference, whose scores are all zero.
   * - ``ref_index`` bit flipped on ``s_sof``
     - The index is not read until the next band end reloads it.

The ECO configuration of release 1.3 (``signoff/stab_eco.toml``, the
patched copy with the runs ``eco_reset`` and ``eco_abort``) draws from the
patched RTL. Its sign-off on trial t24d caught 27 of 30 mutants over all
modules and 17 of 20 in control logic. The six survivors are rows of the
table above (the line timer's tap phase, ``u_corr.previous`` and
``u_smooth.reference_take`` never reset, the abort ignoring ``corr_load``,
the weight unit's ``start`` and the measured field loaded on every cycle),
and none is in the logic that release 1.3 changed.
