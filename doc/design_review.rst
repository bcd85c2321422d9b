===========================
grenadier-fba design review
===========================

grenadier-fba's plan was reviewed against its requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own ordering hazards. Only faults shown by a failing case are kept.
Rows R1 to R12 come from the review of the first plan, and rows C1 to C6 from
a second review of the plan with those fixes in. Every fix is now part of
*grenadier-fba plan* and *grenadier-fba ports and registers*.

A row is closed only when every run that covers it has passed in full. Run
numbers refer to *Runs*. Both Murphi models that ``make model`` runs pass,
and with the original rules they show the C1 deadlock and the R4 ownership
fault (*Protocol models*, section Results). The testbench's twelve runs all
pass on the RTL in the sign-off command's bench check (run 12), with 100%
line coverage (1,435 lines) and 99.8% branch coverage (508 of 509). The
mutation check catches 28 of 30 mutants overall and 17 of 20 in control
logic, and the five survivors change nothing that a port can observe. The
slice is routed and its whole sign-off passes (run 15, and again on the flow
of run 27, twice, and on run 35). The top is routed and finished on the
slice's views (run 35) and has had its whole sign-off (run record of run 35),
which ends SIGNOFF OPEN: its failing items all stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 24 20 18

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - high
     - A core reset in mid-traffic gives the in-flight entries and the
       configuration registers no clock edge, because their clock gates
       open only on update events. The entry of tile 0x0A2 stays valid, and
       the next write to that tile stalls for ever.
     - Every clock-gate enable includes the synchronous reset.
     - ``core_reset`` (write and look up the tiles that were in flight, read
       back every register), the four-state check after reset, and the
       netlist simulation of ``core_reset``
     - closed: ``core_reset`` passes on the RTL, on the synthesized and the
       routed slice netlists from three random starts and from all ones
       (run 15), and the four-state check finds every control output known
       8 cycles after reset. The earlier failure from one random start came
       from the testbench presenting accesses while a port could still take
       them, and from a configuration write held across the reset.
   * - R2
     - high
     - The entry lifetime loop crosses the top. For ``u_slice_0`` it adds 14
       to 26 cycles to the 80-cycle B latency, so 24 entries sustain 91% of
       the write rate, and 16 entries at 50 cycles 84%.
     - A loop table with slice and top shares, the entry freed when its
       header enters the commit queue, lane insertion without a request and
       grant round trip, and ``INFLIGHT_ENTRIES`` sized from the loop (32,
       see C6).
     - ``workload`` (``write_rate_pct``, one-sector tiles, 80-cycle
       responses, writers four slices apart), a run record of the measured
       loop per column
     - open: ``write_rate_pct`` 96 (run 12, and the sign-off benches of
       record 25). One-sector phases run at 100%, and the entry loop is 95
       to 99 cycles in every slice; with mixed sizes slice 0's bursts wait up
       to about 170 cycles for a lane. No run record of the loop per column
       is written. The goal stands in ``signoff/pending``.
   * - R3
     - high
     - Each slice gets a lookup every 8 cycles per reader. An 8-deep read
       list holding each lookup for an 80-cycle read plus about 11 cycles
       gives about 70% of the lookup rate.
     - ``READ_LIST_DEPTH`` = 16.
     - ``workload`` (``lookup_rate_pct`` on clear, solid and one-sector
       tiles with 80-cycle reads)
     - closed: ``lookup_rate_pct`` 100 (run 12)
   * - R4
     - high
     - A lookup of X matches in its cycle 3 with nothing in flight, and a
       write's first beat of X arrives in cycle 4. X would enter the read
       list only with its header, so the write is not stalled, and its W
       beat can reach memory before the reader's AR. The reader gets new
       sectors under the old header.
     - A lookup enters the read list in its match cycle and leaves it when
       its header shows no body.
     - slice pipeline model with the window, ``ordering`` with the write
       0, 1, 2 and 3 cycles after the lookup
     - closed: the model fails on the original rule, and ``ordering``
       passes (run 12)
   * - R5
     - high
     - About 1,540 east-west wires cross a 45 um spine between two columns,
       which has 1,640 tracks on M4 and M6. At 93% use it will not route.
     - The spine is sized from its track count. It was first 70.2 um, where
       the 1,810 wires of the worst cut use 71% of the M4 and M6 tracks. With
       the top at 2.5 times its planned cells the detailed route did not
       converge there (runs 17 and 20), so the spine is now 90.18 um and the
       die 484.4 x 280.8 um (runs 21 to 27).
     - top global and detailed routes (overflow, markers and congestion map in
       a run record)
     - closed for the spine: the global routes of runs 21 to 27 ask for no
       more than the detailed route can fill, and the detailed route ends
       with 4 markers, none in the spine (run 27, with the global route's
       usage by layer in *Runs*, record 17). The 4 markers stand at one pin of each north
       slice and are open under the routing check.
   * - R6
     - medium
     - With 540 ps of insertion, ``wr0_ready`` launched at 540 ps misses its
       450 ps output delay by about 300 ps if port delays count from an ideal
       clock, and fabric inputs miss hold by about 190 ps.
     - Core-clock port delays count from the mean clock arrival at the port
       registers, which are balanced within 30 ps of that mean and placed
       within reach of their pins.
     - sign-off timing of the top (port budgets, skew at port registers) at
       both corners
     - closed: the top's whole sign-off (record 25) times every port budget
       from the mean arrival, passes setup (+21.0 ps) and hold (+25.1 ps
       slow, +10.1 ps fast) in the functional mode, and its clocks check,
       which judges the port registers' spread around their mean, passes
       (16 of 16 items). The slice's port registers lie within 12.9 ps of
       their mean (slice sign-off).
   * - R7
     - medium
     - The ``lite_clk`` divider was an ordinary core-domain flop, so a core
       reset alone stops ``lite_clk`` or runs it at 1.1 GHz. A writer that
       is mid-tile when the core resets resumes with beat 11, which is taken
       as a first beat and commits a wrong header.
     - The divider is held only while both resets are asserted. Partners are
       reset with the domain behind their port. Beats carry their sector
       number, and a tile that does not start at 0 is dropped to its last
       beat with a sticky error.
     - ``core_reset`` and ``lite_reset`` (``lite_clk_out`` keeps toggling,
       an access in the first cycle after), ``resumed_tile``
     - closed: ``core_reset``, ``lite_reset`` and ``resumed_tile`` pass on
       the RTL and on the slice's netlists from every start (run 15)
   * - R8
     - medium
     - Master 0 returns SLVERR for a 12-sector tile. Committing the header as
       compressed(12) points readers at a body that was not stored, and no
       error is visible.
     - A B error commits the tile as clear and sets a sticky bit. An R error
       is flagged from the failing beat to the last, and the body ends with
       its read-done as usual.
     - ``errors``
     - closed (run 12)
   * - R9
     - medium
     - With commits ahead of lookups, two commits in one slice hold the port
       for 4 cycles, and a lookup's header leaves at cycle 11.
     - Lookups go before a commit that has not started, and a commit waits at
       most 2 cycles. The latency table counts the wait behind commits
       (10 cycles, the limit).
     - ``latency`` (``lookup_latency_cycles``), the latency check in
       ``workload`` with writes committing
     - closed: 7 cycles without contention, 9 with commits (run 12)
   * - R10
     - medium
     - A first beat waiting at the slice ingress for an entry is invisible to
       lookups, so a lookup taken later returns the old header although the
       write was taken at its port earlier.
     - A write counts from the slice's acceptance of its first beat, the
       lookup match also compares the beat waiting at the ingress, and the
       window from the ports is given in cycles.
     - ``ordering`` with a full in-flight table and a lookup of the waiting
       tile
     - closed (run 12)
   * - R11
     - medium
     - A reader that stays in one slice (tile stride a multiple of 8) while
       both writers commit one-sector tiles there gets 4 port cycles in 8,
       half the rate.
     - None in hardware, because the single-port SRAM allows no more. The
       specification states that such a reader gets one lookup a cycle only
       while no write commits in that slice.
     - ``workload`` (``lookup_rate_pct`` in raster order with writes),
       ``same_slice`` without writes
     - closed (run 12). The reader port's limit of 6 lookups per slice was
       needed, since 4 gave 66%.
   * - R12
     - medium
     - The gap between the slice rows could be taken for a channel and fail
       the 12 um limit at the first floorplan check.
     - The spine is a placement region of the top. The three column gaps are
       the plain channels, 11.99 um wide, with no rows and no cells.
     - floorplan check of the top (gap widths and their contents), in
       ``make signoff``; CI runs it on the slice
     - closed: the check passes since the third top placement, with gaps of
       11.934 um since run 11 (run 27: six gaps of 11.934 um, no cell)
   * - C1
     - high
     - Reader 0 asks for tile B in slice 1 and then tile A in slice 0, and
       reader 1 asks for A and then B. Both second lookups enter their read
       lists. Writer 0's first beat of A waits at slice 0 for reader 0's
       entry of A, and writer 1's first beat of B waits at slice 1 for reader
       1's entry of B. Reader 0's lookup of B waits for writer 1's beat of B,
       reader 1's lookup of A waits for writer 0's beat of A, and neither
       read list entry can be freed before its reader's first header. Nothing
       moves.
     - A first beat that waits only for a read list entry of its tile does
       not hold lookups, which return the old header and body. A beat that
       waits for an entry or an earlier write of its tile still does.
     - message model (two slices, two readers, two writers), ``ordering``
       with this case
     - closed: the model deadlocks with the original rule, and ``ordering``
       passes (run 12)
   * - C2
     - high
     - Both masters return a B response for slice 2 in one cycle while its
       commit queue holds three headers and lookups hold the port. Freeing
       both entries on their B loses one header, or hides it from the tile
       match.
     - A completed header stays in its in-flight entry until the commit queue
       takes it, and the entry is freed only then, so the tile match still
       sees it.
     - slice pipeline model (two B a cycle, full queue), ``random`` with B
       responses bunched on both masters
     - closed: the model, and ``random`` with all four seeds (run 12)
   * - C3
     - medium
     - The synchronizer's output asserts asynchronously but drives
       synchronous-reset flops. A reset that falls late in a cycle reaches
       some flops before the edge and others after it, so one pointer clears
       a cycle before the table it indexes.
     - Two plain flops after each synchronizer, in the same domain, drive
       every synchronous reset.
     - ``core_reset`` and ``lite_reset`` with the reset falling at several
       points of a cycle, sign-off timing of the reset nets
     - open: both runs pass on the RTL and on the slice's netlists, and the
       slice's sign-off passes (run 15). The top's sign-off timing has not
       run.
   * - C4
     - medium
     - The other writer's tile takes all credits of a slice, and a first beat
       waits in the write crossbar for hundreds of cycles. Every lookup taken
       meanwhile returns the old header, so no window in cycles from the
       ports can be given.
     - The window is defined by the slice's acceptance of the first beat.
       ``STATUS`` bits "writer N drained" tell software when every tile
       sent so far has been taken by its slice.
     - ``ordering`` (lookups while the crossbar is held, and after
       ``STATUS`` shows the writer drained)
     - closed (run 12)
   * - C5
     - medium
     - A hardened slice has no activity of its own at the top, so the top's
       IR analysis could pass its 2% with eight slices counted at a guessed
       load instead of about 400 mA.
     - Each slice instance counts at the top with the power of the slice's
       own sign-off run, and the plan states the expected slice power (about
       35 mW).
     - sign-off IR drop of the top after the slice's own sign-off run
     - open: the slice's sign-off gives 56.9 mW and a drop of 0.32% (VDD)
       and 0.46% (VSS) against its 1% (run 10). The top's IR drop has not
       run, because the top is not routed.
   * - C6
     - high
     - One-sector tiles of ``u_slice_0`` wait up to 32 cycles for a lane
       behind 32-beat bursts of other slices. The loop grows to 124 cycles,
       which needs 31 entries, and 24 entries give 77% of the write rate.
     - ``INFLIGHT_ENTRIES`` = 32, a lane wait of 32 cycles in the loop table,
       and a size mix in the throughput run.
     - ``workload`` (``write_rate_pct`` with the size mix), a run record of
       the measured loop per column
     - open: ``write_rate_pct`` 96 (run 12), with mixed sizes at 96% and
       97% because a column streams one long burst at a time. No run record
       of the loop per column is written.
