Design review
=============

The plan was reviewed against the requirements by reading and arithmetic,
before any design work. A second set of cases came later from the same kind
of reading. Each row gives the failing case, its severity, what the plan now
does, and the test or run that covers it. Bench runs are named by their
plusargs (``test=...``), model tests by their file under ``tests/model/``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Four lanes come out near 53,000 cells, so three lanes would be chosen,
       and three lanes can't reach a pair rate of 90 per 100 cycles. Five
       lanes behind a one-pair gather add macros and no throughput.
     - high
     - The goal is lane use, pairs per lane slot. Gather issues up to
       ``LANES``/4 pairs a cycle, so every lane count adds throughput.
       ``LANES`` is set at the first synthesis, 3 to 5, nearest 50,000 cells.
     - ``test=workload`` prints ``lane_use_pct`` and ``pair_rate_pct``; the
       synthesis record in ``runs/`` lists cells for each lane count
   * - 2
     - A sweep-count beat between shots 99 and 100 of a window is held off,
       the stream stalls and the window never closes.
     - high
     - Configuration beats are always taken. Inside a window, parameters go
       to shadow registers and table writes are dropped and counted.
     - ``test=config``
   * - 3
     - With a plain two-flop synchronizer, ready is still high for up to
       three edges after the reset port falls, and the beats taken then are
       lost.
     - high
     - Superseded by row 17: the beats taken on the two edges after the
       fall belong to the discarded window, and from the third edge no beat
       moves while the logic behind the port is in reset.
     - ``test=reset``
   * - 4
     - A stripe reset released between two edges clears stage 1 for two
       more edges, and the first words after the release never come out.
     - high
     - The stripe stages have no reset. A core reset leaves the stripe
       running.
     - ``test=stripe``, from power-up and across a core reset
   * - 5
     - A synchronous reset while the directory's clock gate is closed
       leaves its counts for the next window.
     - high
     - The clock-gate wrapper forces its enable during reset, and the
       minimum reset length counts the gate latch.
     - ``test=reset``: reset during a stalled load, then a new window
   * - 6
     - Shot A at 0.10 to 2.90 pitches and shot B at 2.95 to 3.15 are 0.05
       pitches apart but not in each other's neighborhood, so the strongest
       coupling is missed.
     - high
     - The range is the gap between rectangles, shots are binned by centre,
       and a shot with max(w, h) + range above the pitch is counted in the
       status beat.
     - ``test=edges`` (case bin_edge); ``tests/model/`` pitch-rule test
   * - 7
     - Arrival B1, A1, B2, A2 sorts in place to A2, A1, B1, B2, while a
       stable sort gives A1, A2, and the Gauss-Seidel results differ.
     - medium
     - The order inside a bin is defined as the sort's exact result, and
       the model runs the same algorithm.
     - ``test=small`` (case sort_order); ``tests/model/`` sort test
   * - 8
     - Without the area in the target, a 0.1 um square isolated shot gets
       about 100 times the dose of a 1 um square.
     - medium
     - The stored target is E = w * h * t.
     - ``test=small`` (case mixed_sizes); ``tests/model/`` area test
   * - 9
     - A dose write that goes first takes the cycle of a lane's operand read
       on the same macro, about once every 100 cycles.
     - medium
     - Gather schedules the write cycle ahead and leaves that read slot
       empty.
     - ``test=workload`` and ``test=backpressure``, with line and branch
       coverage of the scheduler
   * - 10
     - An in-flight entry retires one read latency early: a partner read
       launched before the write lands returns the old dose after the entry
       has left the table.
     - high
     - The pair records its source slot at issue and takes the dose from
       that slot, whatever the store returns. The slot is kept until the
       pair has passed the forwarding check.
     - ``test=small`` (case pair_isolated, with a sparse window)
   * - 11
     - Pins on the west or east edge face the neighbor slice once slices
       abut.
     - high
     - West and east carry only the 256 stripe pins each, at equal heights.
     - floorplan check in CI
   * - 12
     - A 255 um wide slice puts the next slice's reserved M7 tracks off the
       chip grid.
     - medium
     - The die width is a whole multiple of 0.256 um and its aspect is 2.2.
       The core is derived inside it.
     - floorplan check in CI
   * - 13
     - 4 mW added to each macro's Liberty power counts the SRAM power twice.
     - medium
     - 1.0 mW is added to each macro on top of its Liberty power, to make
       about 4 mW. The IR report calls it an estimate.
     - IR run of the full sign-off
   * - 14
     - The cell ceiling of 100,000 lets sign-off accept 150,000 synthesized
       cells.
     - medium
     - Not changed. The planned size is about 100,000 cells, and 1.5 times
       that is allowed, because synthesis settings alone move the count by
       half. The planned size is tracked against the measured count.
     - synthesis records in ``runs/`` and the README's table
   * - 15
     - Window of two shots A and B in range over two sweeps: sweep 1's pair
       (B, A) matches A's sweep 1 and sweep 2 entries. Taking the newest
       deadlocks, and limiting forwarding to lower indices reads B's stale
       dose in sweep 2.
     - high
     - Targets carry a tag that runs on across sweeps, and a pair records at
       issue which slot supplies its dose.
     - ``test=small`` (case small_windows, two to four shots over six
       sweeps)
   * - 16
     - Tables for window N+1 sent right after window N's last shot overwrite
       the tables that N is still using, or are dropped so that N+1 uses
       N's kernel.
     - high
     - The window stays open until its status beat is taken, with
       ``shot_in_ready`` low from its last shot, so later configuration
       waits. Only table writes between a window's shots are dropped.
     - ``test=config``
   * - 17
     - Clearing ``dose_out_valid`` asynchronously when only this slice is
       reset changes it at any time, inside the setup and hold window of a
       running receiver.
     - high
     - Reset assertion is synchronized too. The handshake registers clear on
       a clock edge and the logic behind them resets one edge later. The
       minimum reset length is four ``core_clk`` cycles.
     - ``test=reset``; the port budgets of the timing sign-off cover the
       handshake outputs as ordinary register outputs
