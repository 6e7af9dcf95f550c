Design review
=============

Every row below is a fault of the plan that a concrete case showed, with the
fix now in the specification and the test or run that covers it. R1 to R16
come from the review of the plan before design work. S1 to S3 come from a
second review of the reset and ring handling. Test names are testbench runs
(``+test=NAME``). Every testbench run named here passes on the RTL of commit
4c9593b, and so does the proof of the recurrence. The floorplan check and the
placed timing are recorded in ``runs/`` (run 6). The clock tree, which covers
R10, is recorded in run 8 (2,719 hold buffers in its trial, 5,707 in run 10's layout, 4,337 in run 14's, 4,369
in run 19's, 4,340 in run 24's and 4,504 in run 29's against the plan's 4,200), and the crossings check of sign-off, which covers S1, passed on run 10's
final netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The code table was read four cycles after the level table, so its word
       arrived in S6 and was overwritten twice before the set was chosen in
       S8. On a horizontal ramp, pixels 14 and 15 of each bin got the codes of
       the next bin.
     - serious
     - The code-table read is issued in S7 from the bin carried down the
       pipeline, six cycles after the level-table read.
     - ramp
   * - R2
     - The state was cleared at every line start. With P = 64, set 2 chosen at
       the end of line y, and c0 = 100, c2 = 130 at the start of line y+1, the
       required choice is set 2 (130 against 164) and the plan chose set 0.
     - serious
     - The state carries across lines and fields and is cleared only by reset
       and lane activation.
     - ramp
   * - R3
     - Lane logic is reset synchronously behind a clock gate that is closed in
       blanking and after a scan shift. ``rst_n`` held low for any length then
       left enable, state, counters and registers unchanged.
     - serious
     - The registered core reset and an arriving pixel are terms of every
       lane gate's enable.
     - core_reset
   * - R4
     - With rows of 64, 32 and 64 pixels, the third row read row y-2 at x = 32
       to 63 from words that row 1 never copied into the second buffer. An
       older row, or X after power-up, reached the mask, the state and
       ``code_out_data``.
     - serious
     - A row moving into the second buffer takes the smaller of its own length
       and the next row's length as its valid length, in 13 bits.
     - edges, four-state Icarus run (``make check-four-state``)
   * - R5
     - ``rst_n`` fell after the station raised a table request but before it
       saw the reset. The core never acknowledged, ``ring_in_ready`` stayed low
       for the whole reset, and on release the request ran and was answered
       ok. An acknowledge cleared within one ring period could run a request
       twice.
     - serious
     - The station watches the core reset while it waits, drops the request
       and answers core in reset. After a core reset the table port executes
       nothing until it has seen the request low. ``rst_n`` is held at least
       40 ns.
     - core_reset
   * - R6
     - Sub-words written in the order 3, 2, 1, 0 completed each word with the
       previous word's lower sub-words, and every answer was ok. Interleaved
       loads to two tables mixed in the same way.
     - serious
     - Staged sub-words carry a tag of lane, region and word and a valid bit
       each. A word is written only when all lower sub-words are staged under
       its tag, otherwise nothing is written and the answer is no such
       address.
     - ring_errors
   * - R7
     - With its enable just set, a lane was not yet active and counted as
       idle. It accepted a level-table write in the cycle its start-of-field
       pixel read another address of the same single-port macro.
     - serious
     - A lane is idle only when its enable is clear, it is not active and its
       pipeline is empty. Enable writes and table accesses share one port and
       are served one at a time.
     - enable
   * - R8
     - At 292 x 195 um the full-height part is 189.8 um wide, and three slices
       of 16.72 + 30 + 16.72 um need 190.3 um. At 6 sets the shortfall grows
       to 3.2 um.
     - serious
     - Slice and channel widths are derived from the outline and the macro
       sizes, read by query, and the fit is checked at 6, 7 and 8 sets.
     - floorplan check (``make check-floorplan``)
   * - R9
     - A south channel offered about 2,184 um2 of rows for about 7,800 cells
       (1,334 um2), 61% at synthesis and 71 to 80% after repair, while the L
       averaged 22%.
     - serious
     - The candidate tables are flipped about the x axis so that their
       read-data pins face the middle band, and each candidate region takes
       its share of that band.
     - floorplan check, each region under 55%
   * - R10
     - Five hold buffers on each of 2,094 macro inputs make 10,470 cells, more
       than the 9,000 allowed for all growth and more than hold repair's
       default cap.
     - serious
     - SRAM clock pins come off before the tree is built and each SRAM gets
       a buffer of its own on its lane tree's top net, clock wires are
       estimated on M5, and about 4,200 hold buffers are budgeted as their
       own line.
     - runs 8, 10, 14, 19, 24 and 29: 2,719 hold buffers in the clock tree trial, 5,707 in
       run 10's routed layout, 4,337 in run 14's, 4,369 in run 19's, 4,340 in run 24's and
       4,504 in run 29's,
       after the scan chains were ordered by clock arrival; still over the budget, mostly on
       shift hops inside a leaf
   * - R11
     - ``ring_in_ready`` was a synchronously cleared flop, still high at the
       first edge of ring reset, so a frame could be taken there.
     - minor
     - ``ring_in_ready`` and ``ring_out_valid`` are gated by the registered
       ring reset, and the station's own record of a taken frame uses the
       gated value. This replaces the asynchronous force of the first fix
       (see S1).
     - ring_reset
   * - R12
     - Every stage advances each cycle, so a one-cycle gap set the state to the
       bubble's ``kmin``. The macro model's X on an idle cycle then made the
       state X in a four-state run.
     - minor
     - Stream state changes only on valid pixels, and the direct form used
       by the proof includes gaps.
     - edges, ``make proof``
   * - R13
     - A cleared enable took effect at the next start of field, which may
       never come.
     - minor
     - Clearing the enable stops the lane at once, and its pipeline drains.
     - enable
   * - R14
     - Magnitude, classes, mask lookup and the masked minimum in series took
       about 935 ps in S5, against 817 ps.
     - minor
     - The mask is finished in S4, and S5 holds the minimum alone.
     - placed timing (``make place``)
   * - R15
     - The 8 x 8 dither product, the compare and the code select took about
       845 ps with derate in S9.
     - minor
     - The product stays in S9, and the compare and select move to S10, with
       no change in latency.
     - placed timing (``make place``)
   * - R16
     - Lane 2's north line buffer stood against the whole west inner edge of
       the notch, leaving no room for lane 2's output registers behind their
       pins.
     - minor
     - A strip of about 12 um beside that edge is kept free for them.
     - floorplan check (``make check-floorplan``)
   * - S1
     - A reset asserted asynchronously into synchronously reset flops reached
       the table address flops and the write enable at different edges and
       could corrupt a table write. It could also close a lane gate in
       mid-cycle and give a short lane-clock pulse.
     - serious
     - Both resets are synchronized on assertion as well as release. Every
       synchronous reset, clock-gate enable and ring-port gate uses the
       registered signal.
     - crossings check of sign-off (the raw reset reaches only synchronizers),
       core_reset
   * - S2
     - A core reset just after the table port raised its acknowledge for a
       read cleared the answer, and the station returned 0 with status ok.
     - serious
     - The table port's answer registers are not reset and load only when a
       request executes.
     - core_reset
   * - S3
     - A write answered core in reset may already have been carried out, and
       nothing said how to retry a word whose lower sub-words were staged.
     - minor
     - The specification states that such a write may or may not have taken
       effect, and that the staging is emptied after every highest-sub-word
       write whatever its answer, so you resend the whole word.
     - core_reset
