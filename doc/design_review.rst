Japura-STAB design review
=========================

The plan of Japura-STAB was reviewed by engineers who had no part in it. They
worked concrete cases through it step by step, recomputed its budgets and
reported only faults they could show, and the plan was then fixed. The rows
R1 to R13 come from that review and the rows S1 to S4 from a second reading of
the revised plan. The rows T1 to T4 come from a reading of the sign-off runs
r04 and r05 after RTL freeze, and T5 to T7 from runs r07 and r08. The rows
P1 to P5 come from a review of the spare-cell plan of release 1.2 before it
was built, and Q1 to Q5 from a review of the plan of release 1.2.1
(routed clock skew and strict antennas) before it was carried out. The rows
E1 to E5 come from a review of the change request of release 1.3 (the
metal-only ECO) before it was accepted, and F1 to F8 from our own reading
of the change against release 1.2.1's netlist and layout before the
patches and the ECO script were written. The rows G1 to G5 come from a
review of the change request of release 1.4 (the 7.40 ns speed grade) before
it was accepted, and H1 to H6 from our own reading of the trials of that
change. The rows K1 to K5 come from a review of the change request of release
1.4.1 (the grade's clock tree) before it was accepted, and L1 to L5 from a
review of the change request of release 1.5 (the 4K derivative ``stab4k``)
and the plan's section on it before the request was accepted. The rows N1
to N5 come from our own reading of two faults found after release 1.4.1,
frames that lost their vector on back-to-back streams and the derivative's
hand-off SDC, before they were mended. Where the run
that covers an L row has not been made yet, the row names the check that
will cover it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 33 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - R1
     - high
     - Still film, and a packet moves ``H_X0`` from 600 to 610. The new
       profile is the reference shifted by 10, so a valid lag of 10 is
       reported and still frames are shifted. A ``BAND_LOG`` change would
       score 16 entries against 128.
     - Each profile memory records the measurement settings it was made with
       and a complete flag. A mismatch gives ``NO_REFERENCE`` and
       ``INVALID``, holds the path and makes the frame the new reference.
     - Bench run ``config``, each measurement register changed on still
       frames
   * - R2
     - high
     - Two records are queued when ``rst_px_n`` falls. The write pointer
       clears at once, the ``clk_meta`` side still sees entries for a few
       cycles, sends stale beats and is cut without ``meta_last``. A lone
       ``rst_meta_n`` makes the pixel side see a full FIFO and drop a record.
     - FIFO entries are whole records, and both pointers clear through the
       four-phase handshake of S3. A started record finishes from a record
       register that only ``rst_meta_n`` clears. Records made while the
       bridge is blocked are dropped and flagged ``DROPPED``.
     - Bench runs ``resets`` (every reset placed in each ``clk_meta`` cycle of a record) and ``passes`` (bridge full)
   * - R3
     - high
     - The far west bank bit is about 1.9 mm from the vertical filter and a
       near east bank about 0.7 mm. With registers set by distance, their
       words reach the 4:1 mux with different latency, so words collide or
       the sample latency changes as the tap banks rotate.
     - Every bank read word passes the same three registers (pin capture,
       channel mouth, filter input).
     - Bench run ``warp`` at ``dy`` of -1.5 and +1.5 over at least eight
       lines, and an assertion that the spine mux never sees two words in a
       cycle
   * - R4
     - medium
     - At ``dx = +24`` output sample 2,047 needs input 2,071, word 517, which
       a 9-bit address wraps to word 5. At ``dy = +1.5`` with no input after
       the frame, the taps below the last line read banks that still hold
       older lines.
     - Taps are clamped to samples 0 to 2,047 and to the frame's own picture
       lines, taken from the output-side settings. The model uses the same
       rule.
     - Bench run ``warp``, a ramp image whose value encodes x and y,
       corrections at the limits, one frame followed by idle and one
       followed back to back
   * - R5
     - medium
     - A ``px_in_sof`` at band line 60 makes a half-written profile the
       reference. A ``px_in_sof`` during the scoring puts three accesses on
       one two-port macro.
     - Complete flag per profile. A ``px_in_sof`` during the band aborts the
       measurement with ``ABORTED`` and ``INVALID``, keeps the pending
       correction and clears the reference. Note that a failed measurement
       keeps the reference (S4), while an abort clears it, so the frame
       after an abort has ``NO_REFERENCE``. Until release 1.5 a
       ``px_in_sof`` during the scoring aborted too, which lost every vector
       of some legal streams (N1); it now defers the next band.
     - Bench run ``abort``, at band line 60 and one line after the band
   * - R6
     - medium
     - Frames back to back. The last output lines of frame n leave up to
       8,800 + C cycles after frame n+1's ``px_in_sof`` has changed the live
       registers, and the vector loads in the middle of output band line
       126.
     - ``STAB_EN``, ``BAND_LOG`` and ``PIC_LINES`` have an output-side copy
       loaded at the output line 0. The vector waits in a pending register
       and applies from the first output picture line.
     - Bench run ``workload``, a warp setting changed between back-to-back
       frames, and band lines 126 and 127 checked uncorrected
   * - R7
     - medium
     - A check word at cycle 2,199 of the last line, ``px_in_sof`` at 2,200.
       The shadow is written one edge after the live copy, so the packet
       applies a frame late, and a write spread over cycles could split
       across two frames.
     - A packet writes all its registers in one cycle. A check word sampled
       before the ``px_in_sof`` edge applies to that frame, and a write that
       meets the copy passes through to the live set.
     - Bench runs ``config`` and ``passes``, the packet end moved across the last eight
       blanking cycles
   * - R8
     - medium
     - A 32-bit vertical total overflows at 128 lines and 2,048 columns of
       full-scale samples, and a configured shift of 5 at 128 lines flips
       the sign of bright edges. With the totals gone (S2), the case is now
       the entry widths and the conditioning shift.
     - Entries are at most 23 bits (horizontal) and 27 bits (vertical) in
       32-bit words. The shift is the log2 of the samples per entry, not a
       setting, and the difference saturates to 16 bits. Out-of-range packet
       fields are packet errors.
     - Bench runs ``workload`` (full-scale band at the largest band and
       window) and ``config`` (out-of-range fields)
   * - R9
     - medium
     - With realistic cells (about 4,000 scan flops and 2,100 tie cells) the
       standard cells reach about 0.62 mm2, which moves the outline to about
       2,450 x 1,633 um and shrinks the spine and channels with it.
     - Cell estimate and halos corrected. The outline follows the first
       synthesis and is fixed at RTL freeze.
     - The floorplan check in CI (utilization, keep-outs, legality) and
       global route without overflow at the channel mouths
   * - R10
     - low
     - The profile memory's slow-corner access is 6.56 to 6.86 ns. After 5%
       OCV, 0.25 ns uncertainty and setup about 0.7 ns remains, and about
       0.1 ns at global route.
     - Capture flop at each pin with any mux after it. An early clock at the
       macro is allowed as useful skew.
     - Timing records in runs/ of the profile capture endpoints at placement
       and sign-off
   * - R11
     - low
     - The east half of the north edge begins over the second profile
       memory, where Metal2 to Metal4 are blocked.
     - The metadata pins start east of that memory's halo, found by query.
     - The floorplan check in CI (pin sides) and global route
   * - R12
     - low
     - With C above about 127 cycles, output line y's last reads of bank
       (y - 3) mod 8 meet input line y + 5's writes to it.
     - C stays under 120. It is 64.
     - An assertion that no bank is read and written in one cycle, and the
       per-sample latency check of bench run ``workload``
   * - R13
     - not adopted
     - Choosing 5 or 6 lanes to approach 32,000 cells was called logic added
       for size.
     - Not adopted. The lane count is the block's sizing parameter and every
       lane scores lags and shortens the scoring. Three lanes take 7,028
       cycles against the 6,600 limit, so the range is four to six.
     - The record's latency field at ``BAND_LOG = 7`` in bench run
       ``workload``, at most 6,600
   * - S1
     - high
     - The three color passes of one film frame got different corrections,
       because the filter advanced on every pass. With gain 1/8 and the film
       moved by +8, the passes got -7.00, -6.13 and -5.36.
     - ``FIRST_PASS`` (bit 1 of ``CTRL``). The filter advances only on a pass
       that starts a film frame, while the raw path is measured on every
       pass.
     - Bench run ``passes``
   * - S2
     - high
     - Mean-removed correlation is biased towards zero lag. A step edge at
       entry 128 moved by +8 peaked at 7.73.
     - Scores are taken on first differences with zero outside the profile.
       Mean removal and the profile totals were dropped.
     - Bench runs ``passes`` (exact known shifts) and ``grain`` (whole and half shifts of a grain band)
   * - S3
     - high
     - ``rst_px_n`` cleared the read-side pointers asynchronously. During a
       record load this could send a record made of two frames.
     - Each domain synchronizes the condition "either reset asserted",
       assertion included, blocks loads and writes, and clears its pointer
       only after it sees the other side blocked. The clear needs a reset of
       at least 134 ns and the minimum reset length is 200 ns. A record
       that the ``clk_meta`` side loads before it sees ``rst_px_n`` (up to
       the third ``clk_meta`` edge) is still sent, whole.
     - Bench run ``resets``, resets at minimum length, alone and together,
       started in every ``clk_meta`` cycle of a record
   * - S4
     - medium
     - One fogged band made the next frame's move unmeasurable and displaced
       good frames. Frame 3's band was fogged with the film at +6, and frame
       4, a good frame, left corrected by +5.25.
     - After a failed measurement the last valid reference is kept and the
       next band reuses the failed frame's memory. ``FAIL_LIMIT`` failures in
       a row restart the path with ``RESTART``.
     - Bench run ``passes``, a fogged band between good frames, and ``FAIL_LIMIT`` failures giving ``RESTART``
   * - S5
     - low
     - Found while building the bridge. A ``rst_px_n`` that falls within the
       setup window of the one edge that writes a record into the bridge can
       store a record whose fields are partly cleared.
     - None yet. The window is a fraction of a nanosecond once a frame, and
       only a reset in that window can open it. Listed as a known weakness.
     - None. The bench cannot place a reset inside a setup window.
   * - S6
     - low
     - Found while building the smoother. A ``px_in_sof`` in the last four
       cycles before the correction load would leave the path half
       updated.
     - A legal stream puts ``px_in_sof`` 2,353, 4,553 or 6,753 cycles after
       the band end, and the load comes 3,675, 3,883, 4,299 or 5,131 cycles
       after it for the four band heights (three cycles later since release
       1.4), so a ``px_in_sof`` can fall in the scoring. Until release 1.5
       that aborted the frame. Since release 1.5 the start of frame never
       touches a running measurement, which keeps its own copy of the
       settings and finishes (N1, N4).
     - Latency figures in the bench's records, and the back-to-back bench
       runs (N1)
   * - T1
     - medium
     - The vector-latency goal of the sign-off configuration named a figure
       that the bench does not print, so no run judged the 6,600-cycle bound.
     - The goal reads the bench's ``vector_latency_cycles`` figure.
     - Goals in the whole sign-off run r07, whose report lists both the
       latency and the die area
   * - T2
     - high
     - A write-data bit from the one write register reached line banks in two
       channels of a column. It cannot cross a bank below Metal5, so it ran
       out of one channel, along the spine and into the other, and hold delay
       cells at the shared driver took the whole net: 336 SRAM inputs over
       slew at slow in r04, 3 after two ECO passes in r05.
     - One write register for each bank channel, loaded only for a word
       written to one of its two banks (specification, section Line banks).
       The ECO stage stays for residuals.
     - Global route of run r06, electrical check of run r07, the ECO's
       buffer count in r07's record
   * - T3
     - medium
     - The SRAM clock pins were taken off the clock net before the tree was
       built and hung on leaves after it, and long clock wires were buffered
       outside the builder. Skew at slow rose from 0.356 ns (r04) to 0.705 ns
       (r05).
     - The builder sees every sink and balances the macros' tree and the
       gated branches itself. Skew and insertion budgets for each clock and
       corner, and a target for each macro's arrival against its port
       registers (specification, section Timing plan).
     - ``make clock_tree`` on runs r06 (after the tree) and r07 (routed)
   * - T4
     - medium
     - Global-route capacitance within 10% of OpenRCX on only 45.6% of long
       nets in r05 against the 90% target, after one per-layer fit.
     - The error is split into route length and capacitance per routed
       micron, and two further attempts aim at the larger term (runs/,
       record r07).
     - ``make rc_correlation`` on run r07
   * - T5
     - medium
     - Global route read setup WNS at -0.035 ns in r07 against +0.359 ns at
       sign-off, 0.394 ns apart against the 0.25 ns window. The global router
       draws short nets through whole 7.2 um gcells with a wire from each pin
       to the gcell centre, and read nets under 20 um 1.4 to 1.9 times their
       routed capacitance, on correlator paths of 34 such stages.
     - Global route times nets under 20 um of Steiner length on their
       Steiner estimate and the rest on their global routes (flow guide,
       section Layer RC).
     - ``make stage_margins`` on run r09
   * - T6
     - low
     - The ``clk_px`` skew at the fast corner was 0.352 ns in r07 against its
       0.35 ns budget. The two buffers on each clock net that runs round a
       line bank delayed those branches against the rest.
     - One buffer at the far channel's mouth.
     - ``make clock_tree`` on run r09
   * - T7
     - medium
     - Sign-off found ``u_lbuf.write_address[1]`` at 300.3 fF against
       300 fF in r08. The ECO's extraction gave 299.05 fF with the loads'
       rise pin capacitance and 300.29 fF with the fall one, and its
       violator report did not list the net.
     - The ECO judges wire capacitance 2% above sign-off's extraction
       (``ECO_CAP_MARGIN``).
     - Electrical check of the sign-off run r09
   * - T8
     - medium
     - The kit's antenna deck with protection judged layer by layer found
       ``A_ADDR[0]`` and ``A_ADDR[1]`` of ``u_profile.g_memory[0]`` at
       cumulative ratios of 222.4 and 214.3 against 200 in r09's GDS, where
       sign-off's antenna check and the kit's deck passed. OpenROAD's ratio
       leaves out the SRAM input's own metal, which its LEF gives.
     - The ECO adds the pin's ``ANTENNAMAXAREACAR`` to OpenROAD's largest
       unprotected ratio and puts a diode beside each SRAM input within
       10% of the limit (flow guide, section SRAM antennas).
     - ``make antenna_strict`` on run r11
   * - P1
     - high
     - ``dont_touch`` on every spare: scan stitching rewires each spare
       flop's scan pins, and the tree builder and the repair of ``scan_en``
       connect its clock and enable pins. OpenDB refuses an edit on a
       ``dont_touch`` instance, and the stage stops.
     - ``dont_touch`` on the spare gates and tie cells only. The spare
       flops stay free, and the spare check finds one removed or resized by
       name and master.
     - ``make spare_check`` in CI and in ``make signoff``; ``make
       scan_shift_sim`` through every chain, spares included, on runs r16
       and r18
   * - P2
     - high
     - Spares inserted before global placement without a fixed status are
       placed again by the timing-driven placer and drift to their tie cells
       and chain neighbours. A site query can return sites inside the 40 um
       keep-outs.
     - Spares LOCKED on free sites outside every keep-out and macro before
       global placement. The stage stops on an overlap.
     - The spare check (plan positions, largest register-to-group distance
       by clock) and the floorplan check, runs r16 and r18
   * - P3
     - medium
     - The floorplan check holds the starting utilization within half a
       point of 53%, and release 1.1 is at 53.42%. Spares of 1% to 2% of
       the cells added at the floorplan reach 53.6% to 53.8% and fail it.
     - Spares enter after the power grid. The starting utilization stays
       the netlist's, and the spare area and the utilization with it are
       reported beside it.
     - The floorplan check in CI (53.42%); the spare stage's log (54.00%
       with the spares)
   * - P4
     - medium
     - Release 1.1 leaves 16 to 22 ps of the skew budgets at typical and
       fast and 16 ps of the SRAM clock budget. The spares add free-clock
       sinks among gated units, and the tree budgets were read only on the
       routed SPEF.
     - The tree figures at every corner are read at the tree stage and at
       global route before the whole run.
     - ``make clock_tree`` on the tree-stage and global-route databases of
       runs r16, r18 and r19 and on the closing runs r18 and r19; figures in
       the run records. r19 passes all 168 budgets at the tree stage and
       global route and misses the ``clk_px`` skew budgets on the routed
       wires (open, ``signoff/pending``)
   * - P5
     - medium
     - The extraction-correlation row stays open, so ``make signoff`` ends
       failed and the block is not signed off by the specification's
       definition, while sign-off's verdict is SIGNOFF PASS.
     - The README says in its opening paragraph and in its targets table
       that the block is not signed off while the row is open, with the
       row's figure and cause, and the release notes say the same of each
       release.
     - The record and release runs of r19 (r18 before it); the README
   * - Q1
     - high
     - A tree-stage margin of the budget less r19's estimate-to-route gap
       (0.084, 0.064 and 0.049 ns) would give 0.786 ns at slow. Trial r19b
       read 0.848 ns at the tree stage and 0.854 ns at global route and met
       every budget on its routed wires (0.800 ns). The gap at slow was
       +0.008, -0.006, -0.030, +0.084 and -0.054 ns in r15, r16, r18, r19
       and r19b, so such a gate would reject every tree, and at fast it
       leaves ``clk_meta`` 0.001 ns.
     - No margin gate. The tree-stage and global-route skew are reported
       beside the budgets, and the tree is judged on a trial's routed wires
       before the closing run.
     - ``make clock_tree`` on the routed SPEF of trial r20b and of the
       closing run r20
   * - Q2
     - high
     - The fix reroutes the block, and ``release/views`` holds r19's views.
       The abstract LEF carries each port's routed metal by layer, so
       sign-off's ``rebuilt`` check fails in a clone of the fix commit, as
       in r16 and r18.
     - Two fresh clones are built side by side, the views of one are
       committed, and sign-off runs in the other at that commit with no
       stage rerun.
     - The ``rebuilt`` item of the closing run r20
   * - Q3
     - high
     - A repair right after detailed routing is followed by four ECO passes
       that route nets again by OpenROAD's reading, and write-address nets
       are regular ECO targets (r04, r08, r11), so the final GDS can fail
       the strict check while the repair passed.
     - The strict antenna repair is a stage of its own after the last ECO
       pass, on the database from which the final stage and the GDS are
       made.
     - ``make antenna_strict`` on the final GDS of trial r20b and of the
       closing run r20
   * - Q4
     - high
     - A repair that stops with an error on a leftover item writes no final
       database or GDS, so ``make signoff`` fails before sign-off runs and
       a listed miss has no layout.
     - The antenna stage reports what it leaves (log and ``left.csv``) and
       writes its database, and the strict check on the final GDS fails on
       the leftover.
     - Trial r20b run through to the final GDS and views before the closing
       run's sign-off
   * - Q5
     - low
     - A margin line in ``flow/clock_budgets.txt`` is a key that
       ``scripts/clock_tree.py`` does not read, so the routed check stops
       with "cannot measure".
     - Removed with Q1, since there is no margin gate.
     - None needed
   * - E1
     - high
     - Both mode constraints select the bridge words by name
       (``u_meta.entry_*``) for the 8.47 ns limit and the hold exception.
       The spare flops that take entry bit 12 are named ``spare_px_*``, so
       their path to ``meta_data[12]`` is timed from ``clk_px`` to
       ``clk_meta`` on the nearest edges (0.01 ns) and fails setup. Renaming
       the spares fails the frozen check, which compares instance names.
     - The constraint patches in ``eco/`` name the used spare flops beside
       ``u_meta.entry_*`` with the same reason. The ECO's configuration,
       database and views use the patched constraints, and the same flops
       get the ``qualified`` crossing.
     - Sign-off of the ECO configuration, slack and crossings items
   * - E2
     - high
     - The frozen check holds every layer listed in ``layers`` unchanged net
       by net. Listing Metal1 to Metal5 and their vias fails every net that
       the ECO routes again.
     - ``layers`` names what must not change (TopVia1, TopMetal1, TopVia2,
       TopMetal2). The signal metals are left to ``nets_rerouted``.
     - The frozen item of the ECO configuration
   * - E3
     - medium
     - The live ``STAB_EN`` is loaded from the shadow copy at every start of
       frame and read only after that, and the output-side copy likewise,
       so a fault on the live copy's reset value never reaches a port. The
       first frame after reset has no reference, so "not warped" proves
       nothing there.
     - The planted fault is the shadow ``CTRL`` reset back to 3, caught by
       bit 12 of the first record after reset. Equivalence holds the live
       and output-side reset values. "Not warped" is judged on the second
       frame, whose band has moved.
     - The faults item of the ECO configuration and bench run ``eco_reset``
   * - E4
     - medium
     - ``nets_rerouted`` counts every net with any changed shape, power and
       untouched neighbours included, and the detailed router moves
       neighbours in an ECO, so a goal at the planned count of functional
       nets is missed.
     - The goal is the planned count plus the neighbours moved in the
       trial, each named with its reason in the run record.
     - The goals item of the ECO configuration and the ECO's run record
   * - E5
     - low
     - With no packet every frame has its reset size (1,684 lines, about
       3.7 million cycles), and "not warped" needs a second frame, eleven
       times the workload run.
     - Each run after a reset starts with a packet that writes only
       ``BAND_LOG`` and ``PIC_LINES`` (address 1, two words) and leaves
       ``CTRL`` at its reset value.
     - The bench item's run time in the ECO configuration
   * - F1
     - high
     - The three ``STAB_EN`` copies that reset to 1 (shadow, live and
       output-side) are scan flops that reset to 0 and hold the inverted
       bit, with the inversion taken into the logic on both sides. A flop
       without a set pin cannot be made to reset to 1 or 0 by metal alone.
     - Each of the three flops holds the true bit after the ECO. A spare
       inverter goes between its D pin and the old D logic, and another
       between its Q pin and its functional loads. The scan path stays on
       Q, which a polarity change does not break.
     - Equivalence of the ECO's netlist against the resynthesized patched
       RTL; ``make scan_shift_sim`` on the ECO's database
   * - F2
     - high
     - A spare flop sits on the free clock tree. ``rec_flags[11]`` is behind
       ``u_smooth``'s clock gate, and its load condition (abort, or a
       measurement while busy) is not implied by the gate's enable as a
       logic function, so a spare flop that copies its D logic would differ
       from a gated RTL register in states that equivalence still compares.
     - The record's ``STAB_EN`` register is written in the patched RTL on
       the free clock with that load condition, which the ECO takes from
       the net that already carries it. The frame register and the bridge
       entries stay behind their gates in the RTL, since their load
       conditions imply the gate's enable.
     - Equivalence of the ECO's netlist, tried on the connected database
       before routing
   * - F3
     - high
     - IHP's fanout limit of 8 is met with no room on many enable and reset
       nets (``u_smooth``'s reset net and the bridge's entry enable nets
       carry 8 loads each in release 1.2.1). One more load breaks the
       electrical item.
     - The ECO takes each signal from the net of its buffer tree with the
       fewest loads, nearest the new cell, and never from a net that has 8.
     - The electrical item of the ECO configuration
   * - F4
     - medium
     - The live ``STAB_EN`` in ``u_pkt`` and the new frame register beside
       ``frame_first_pass`` are some 1.3 mm apart. One spare inverter
       cannot drive the wire within the slew and capacitance limits.
     - Spare inverters in pairs along the path, each stage under 400 um.
     - The electrical and slack items of the ECO configuration; the new
       paths' slack at slow and fast in the ECO's run record
   * - F5
     - medium
     - Disconnecting a spare's input from its group's tie net, or moving
       loads from a net to a new one, leaves the old wires on the pins. The
       old wire then shorts the new net at the pin.
     - Every net that gains or loses a pin loses its wires and is routed
       again, tie nets included.
     - LVS and DRC of the ECO configuration
   * - F6
     - medium
     - New long wires can break the antenna rule at the new gates, and the
       release forbids diodes in a metal-only change.
     - No diode. A violation is repaired by routing that gate's net again
       with a layer change near the gate, and the kit's deck read layer by
       layer runs on the ECO's GDS.
     - ``make antenna_strict`` on the ECO's GDS; sign-off's antenna item
   * - F7
     - medium
     - Existing runs whose frames were warped because ``STAB_EN`` reset to
       1 would leave unwarped under release 1.3, and the warp would lose
       its coverage and the workload its power.
     - The patched cases give those runs a first packet that sets
       ``STAB_EN``, so each run keeps its purpose; their records carry
       bit 12.
     - The bench, coverage and power items of the ECO configuration
   * - F8
     - low
     - The frozen check's ``clock_tree`` compares the tree's cells, places
       and sinks. Moving a spare flop to a gated clock would change a sink.
     - Spare flops keep their clock nets. Registers that the RTL holds
       behind a gate take the group's mux as their hold path.
     - The frozen item of the ECO configuration
   * - G1
     - high
     - Only the SDC moves to 7.40 ns. ``design.json`` still gives
       ``clk_px`` 8.47 ns, so sign-off runs the bench at 118 MHz and its
       power check, which needs the workload at the SDC's period within 1%,
       fails or reads activity at 118 MHz (5.76 ms of workload instead of
       5.03 ms, dynamic power about 12.6% low). The power estimate takes its
       activity at 8.47 ns and its period from the SDC, and synthesis keeps
       ``ABC_CLOCK_PERIOD_IN_PS`` 8470.
     - The clocks in ``design.json``, the synthesis period and the period of
       the power estimate's workload run change in the same commit as the
       SDC.
     - ``signoff run signoff/stab.toml --only bench,power -v``: runs at
       7.40 ns and a workload of about 5.03 ms
   * - G2
     - high
     - The outline is locked and the floorplan check held the starting
       utilization within 0.5 point of 53%. At 53.42% that leaves about
       3,400 um2, some fifty scan flops. Pipelining one 27-bit write path
       with its address and enable takes about 38, and synthesis at 7.40 ns
       upsizes more, so CI fails at the second pipelined path.
     - The outline stays. The grade may start at up to 55.0% as the check
       counts it (specification, section Speed grade), and area that the
       grade does not need (delay chains, a deeper tree's buffers, hold
       cells) is recovered.
     - The floorplan check in CI on the first pipelining commit and on the
       closing run
   * - G3
     - medium
     - ``make cases`` passed ``tests/cases`` to the generator, which reads
       its arguments as case names, so it wrote no file and succeeded, and
       "the cases are reproduced byte for byte" passed whatever the model
       wrote. Taking the ECO's constraint patch as source would also put two
       unused spare flops into the bridge's crossing exception.
     - ``make cases`` clears the old cases and runs every case, and the
       generator refuses an unknown case name. The bridge words stay
       ``u_meta.entry_*`` alone.
     - ``rm tests/cases/*.hex; make cases; git diff --exit-code tests/cases``
       gives back all 18 cases of the bench's set
   * - G4
     - medium
     - Pins were placed after a first global placement inside regions taken
       from the macro edges, so any RTL change moved them, and moving a
       profile memory shifts the metadata pin region over its halo. Nothing
       compared the pins with release 1.3.
     - Every pin is placed at release 1.3's coordinates and fixed before
       the first pass. Macros move only where the pin stretches stay clear
       of the halos. An own check compares the built abstract's pin shapes
       with release 1.3's.
     - The pin check on the trial's and the closing run's views, and the
       floorplan check
   * - G5
     - medium
     - A target missed after three attempts may stay listed while the
       release goes on, but a listed sign-off item makes the record run
       SIGNOFF OPEN and ``--release`` allows nothing open, so "SIGNOFF PASS
       in the record and release runs" could not then be met. The likeliest
       miss is the grade's setup itself.
     - Release 1.4 is done with SIGNOFF PASS in both runs, or with a record
       run that is SIGNOFF OPEN with only rows that three recorded attempts
       missed, no release run claimed, and the README saying that the grade
       is not signed off.
     - The closing run's verdict lines against ``signoff/pending``
   * - H1
     - high
     - At 7.40 ns the SRAM reads fail after the tree: the builder delays the
       macros to their registers' mean, and 6.56 ns of access leaves no
       room for a trailing macro clock (profile memory to capture flop
       -0.36 ns, line bank -0.32 ns at slow, trial t25's baseline).
     - The macro clocks lead their port registers by 0.25 to 0.90 ns at
       slow, derived from capture setup and input setup at the macro pins
       (specification, section Timing plan).
     - Trial t25; ``make clock_tree`` (``macro_lead_min``,
       ``macro_lead_max``) on the closing run
   * - H2
     - high
     - The builder balances gated branches against free ones with delay
       chains, coarsely at this size: register skew 1.06 ns at slow in
       trial t25 against a budget of 0.50 ns, and the latest register at
       3.01 ns against 2.84 ns of insertion.
     - The tree stage trims the builder's padding to a 0.40 ns band of
       register arrivals and moves late free-tree branches to an earlier
       net within 150 um, never across a gate.
     - Trial t26; ``make clock_tree`` on the closing run
   * - H3
     - medium
     - Pipelining the accumulator's write moves each write a cycle later, so
       a read of the same entry in the cycle after its write would miss it.
     - None needed: an entry is read again only one line (2,200 cycles)
       after its write, so a bypass could never act and would be untested
       logic.
     - Bench runs ``workload``, ``config`` and ``grain`` on the RTL and
       both netlists
   * - H4
     - medium
     - Flat synthesis merges equal registers, so four copies of the
       correlator's reference register would fold back into one and keep
       the long broadcast path.
     - The copies sit in a block marked to be kept, which synthesis honours
       (a keep on the declaration alone did not stop the merge).
     - The synthesized netlist of the closing run holds the four copies;
       sign-off's equivalence item
   * - H5
     - medium
     - At 7.40 ns a path can leave global route with a few picoseconds in
       hand and lose them to the extracted wires, with no later stage to
       repair it.
     - Each pass of the ECO stage repairs setup and hold on its extracted
       wires to 0.02 ns, hold with delay cells only.
     - The ECO stage's logs and sign-off's slack item in the closing run
   * - H6
     - low
     - The spare stage cuts the metadata bridge's estimated registers into
       strips. A bridge register estimated far from the rest (seen with a
       per-lane copy of the correlator's load token) made an empty strip
       and stopped the stage with a division by zero.
     - Since release 1.4.1 a strip that the cut leaves empty gets no group,
       and at as many strips as registers every register is a strip of its
       own, so the cut always ends. A bridge without registers stops the
       stage with its own message.
     - The spare stage of run r25 places the same groups as r22's (the
       spare and placed databases of trial t29 equal r22's byte for byte);
       the spare check in CI and the closing run
   * - K1
     - high
     - The closing run could start only after a trial met all 168 budgets on
       the routed tree. If both attempts missed, no closing run could start,
       and r22 itself might still be the best tree.
     - The closing run is made from the commit whose routed trial met all
       budgets, else from the one with the lowest routed skew if it beats
       r22's 0.633 ns (row listed at that run's figure). If neither beats
       r22, no 1.4.1 run is made and release 1.4 stands. A tree that misses
       a budget by less than 0.03 ns on the global routes still goes on to
       routing.
     - Records t29 and t30; the verdict and ``make clock_tree`` of the
       closing run r25
   * - K2
     - high
     - A trial that stops at global route is judged on other wires than
       sign-off's: the closing run adds four ECO passes and the strict
       antenna stage, which reroute nets and put diodes on clock inputs (r22
       moved 0.065 ns at slow between the global routes and the routed
       tree).
     - Each trial that passes at global route goes on through ``make route
       eco antenna final views`` and is judged with the ``make clock_tree``
       that ``make signoff`` runs. A fix that changes placement or the spare
       stage starts from its own placement.
     - The routed trials' ``make clock_tree`` lines in records t29 and t30
   * - K3
     - high
     - Trial t28's ceiling was the latest register when the step ran, so it
       rose between rounds (2.781 to 2.808 ns) and was tied to no budget,
       and its second round took bank 4's address registers to 2.909 ns. A
       stop shown on a lowered ceiling would not exercise that case, and the
       stage (with OCV) and the check (without) read different figures.
     - The ceiling is fixed once, before the first pass, at the lower of
       the latest register and the insertion aim, and every sink is checked
       against it after the stage's last legalisation. Every figure names
       its measure.
     - The replay of t28's second round with the check (record t29: the
       stage stops naming ``u_lbuf.gen_bank[4].address[6]`` at 2.909 ns
       against 2.781 ns); the tree stage's log of r25
   * - K4
     - medium
     - With the padding after the SRAM joins and the upsizes, a padding
       buffer above an SRAM tap but not above its port registers takes the
       lead under the window, and spare flops joined earlier become the
       earliest or latest registers once the rest move. The stage only
       printed OUTSIDE.
     - After the padding every SRAM lead and spare group is measured again
       and rejoined if outside, and the stage stops if one is still outside,
       after the padding and again after the last legalisation.
     - The tree stage's log of r25 (ten spare groups rejoined, no pin or
       group outside); ``make clock_tree`` SRAM lead items on r25
   * - K5
     - medium
     - The stamp change to be shown is in 6f72d0e, while r22 was built from
       c717eaa, so a rebuild of the latter shows nothing. A rebuild, two
       routed trials and a closing run do not fit one session one after
       another.
     - A fresh clone of 6f72d0e is built from an empty build folder and its
       checksums are compared with release notes 1.4. The trials start from
       that rebuild's placement (equal to r22's byte for byte) and run
       beside it, each judged on the global routes before it is routed.
     - Record r23 (checksum comparison)
   * - L1
     - high
     - The plan gave about 0.55 ns of bank-clock lead for a single-cycle
       read of the 1024x64. The capture bound of the specification with the
       capture flop's 0.33 ns setup and the 1024x64's 7.32 ns read at that
       load needs 0.91 ns, 1.06 ns with the tree term and 1.16 ns aimed
       inside for routing. The profile memories allow at most 0.90 ns (their
       input setup), and the tree stage and the clock-tree check use one
       SRAM window, which would be empty.
     - The plan states about 1.0 ns. A single-cycle read would need a window
       per macro master in the tree stage and the clock-tree check, a change
       to stages that serve both levels, which a 2K rebuild must show. The
       specification derives both reads and chooses the two-cycle read,
       which leaves 6.73 ns of setup slack at slow and keeps the one window.
     - The specification's derivation (section Two-cycle read of the line
       banks); sign-off's slack item and the clock-tree check's SRAM lead
       items on the derivative's routed trial and closing run (first routed
       trial k05: every SRAM pin inside the one window, leads 0.356 to
       0.778 ns at slow; sign-off not yet run)
   * - L2
     - medium
     - An assertion in the bench on every bank's accesses cannot be written.
       Sign-off's design check fails a bench that reaches inside the design,
       and no port shows an access in the cycle after a read, which the
       model, having no read delay, serves correctly.
     - The assertion sits in the line-bank wrapper's RTL, for simulation
       only, where a failed assertion fails the bench. It is seen to fail
       once on a planted fault in the slot schedule.
     - The derivative's faults item: the bench fails on the planted
       slot-schedule fault
   * - L3
     - medium
     - A frame of 3,800 picture lines is 17.3 million cycles, 25 times the
       2K workload run. The bench must finish within sign-off's bench
       budget of 40 s (the 2K bench's nine runs take 16 s, about 32 s with
       4,400-cycle lines), and the same bench runs in CI, in every surviving
       mutant and in eight gate-level runs, so the frame would time out in
       all of them.
     - The derivative's bench keeps short frames that still reach the new
       field tops and the clamps. The long frame is a project check of its
       own that ``make signoff`` runs for ``stab4k``, named in the README.
     - The long-frame check in the derivative's closing run; the run times
       of sign-off's bench check on ``stab4k``
   * - L4
     - medium
     - The specification scales the slow skew budget by 0.62 and 0.41 for
       typical and fast, but the padded tree of run r25 read 0.304, 0.228
       and 0.181 ns, ratios of 0.75 and 0.60, and left 29 ps at fast. On a
       die 1.2 times wider, a tree at 0.365 ns at slow, well inside a
       0.50 ns budget, reads about 0.22 ns at fast and fails the check.
     - The typical and fast budgets follow from what they protect, or, where
       they only scale the slow one, from the padded tree's corner ratios,
       measured once on the derivative's first routed trial and then fixed,
       with the reason in the specification.
     - The clock-tree check on the derivative's first routed trial and
       closing run, at three corners (run k05 read 0.514 ns at slow and
       0.275 ns at fast on the routed tree, a ratio of 0.535; the typical
       corner waits for the trial's views)
   * - L5
     - medium
     - CI was to run only the benches' short runs for the derivative, while
       for the 2K level it runs the flow through placement, the floorplan
       and scan check and ``--early``, so a derivative commit with an
       illegal macro, an off-track pin or an SDC name that matches nothing
       would land green. A 2K rebuild at eight threads beside an
       eight-thread closing run asks for 16 threads on the 15-core build
       machine.
     - CI runs for ``stab4k`` what it runs for ``stab``, the two levels side
       by side at seven threads each, aiming at 20 minutes. The 2K rebuild
       stays at eight threads, since results repeat only at a fixed thread
       count, and is scheduled so that no two eight-thread builds overlap.
     - CI's measured time and items in the README (both levels passed in
       24 minutes at 84c54c3); the record of the 2K rebuild (run r26 so
       far, through the tree stage)
   * - N1
     - high
     - Back-to-back frames with one picture line bring the next
       ``px_in_sof`` 2,353 cycles after the last band sample, inside the
       scoring. The abort there cleared the reference, a frame without a
       reference was scored for the same time and aborted in turn, so on
       such a stream no frame was ever measured. The same held with two
       picture lines at ``B = 128`` and, at 4K, with one.
     - The start of frame no longer aborts a measurement. The next band is
       accumulated in the spare words of both profile memories, on the port
       of each that the scoring leaves free, and copied into its memory once
       the previous correction has loaded (specification, section Projection
       accumulator).
     - Bench runs with back-to-back frames at ``BAND_LOG`` 4 with one
       picture line and at ``BAND_LOG`` 7 with two, on both levels, where
       every record after the first carries a measurement; the regenerated
       runs ``abort`` and ``eco_abort``
   * - N2
     - high
     - While a band is deferred, both memories are read every cycle by the
       scoring, and the band's read-modify-write needs a read and a write in
       every cycle of the horizontal window.
     - Entries are spread over the two memories by bit 2 of the entry, and
       the read and the write of one entry lie four cycles apart, so they
       always fall in different memories. Each memory then has one access a
       cycle on its free port.
     - The profile store's assertion that no port takes two requests in a
       cycle, in every bench run
   * - N3
     - medium
     - A vertical entry finished while the scoring still runs has no free
       word: at ``B = 128`` the spare words hold the horizontal entries and
       the vertical words are in use.
     - One holding register at 2K. In a legal stream only band line 0's
       entry comes before the previous correction loads (4,405 cycles after
       the band end at the earliest, against loads at up to 5,396). At 4K it
       comes after every load, so the derivative has no register.
     - Assertions that the register is never written while full and that
       no 4K entry waits; bench run ``settings_in_scoring``, whose 128-line
       bands with one picture line put frames 1 to 4's first vertical entry
       in the register
   * - N4
     - medium
     - With the abort gone, the next frame's start switches the live
       settings and the frame counter while a measurement runs, so the
       shift, the failure limit, the reference's settings and the record's
       frame number and bits 11 and 12 would be the next frame's.
     - The measurement copies them when it starts and uses only the copy.
     - Bench run ``settings_in_scoring`` (2K), whose packets change
       ``SMOOTH_SHIFT``, ``FIRST_PASS``, ``STAB_EN``, ``FAIL_LIMIT``,
       ``BAND_LOG`` and ``V_WLOG`` while the previous frame is scored, and
       the 4K ``back_to_back_long_band`` run, whose frame 2 changes
       ``SMOOTH_SHIFT`` and ``FIRST_PASS``
   * - N5
     - medium
     - The views script read the 2K constraint file for every level, so
       the derivative's hand-off SDC lacked the line banks' two-cycle path,
       and a chip timing it flat would see every bank read as a
       single-cycle path.
     - Every level's views and estimates read that level's constraint
       files, and a check compares each written view SDC with the level's
       exceptions.
     - The view SDC check, seen to fail on the old script's output
