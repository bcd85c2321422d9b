===========================
grenadier-fba design review
===========================

grenadier-fba's plan was reviewed against its requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own ordering hazards. Only faults shown by a failing case are kept.
Rows R1 to R12 come from the review of the first plan, and rows C1 to C6 from
a second review of the plan with those fixes in. Rows A1 to A14 come from a
third review, of the revised top architecture: data registers without reset
behind clock gates, credits in place of skid buffers, the lane scheduler of
the fabric crossbar, the AXI write queues and the reader queues. It worked
mixed tile sizes on both lanes through the scheduler, a column feeding both
lanes at once, the W beat order on each master, the routing of B responses
to their slices, the credits across a core reset, the entry loop with its
lane wait, and the lookup latency through the reader port. Every fix is now
part of *grenadier-fba plan* and *grenadier-fba ports and registers*.

A row is closed only when every run that covers it has passed in full. Run
numbers refer to *Runs*. The runs named in rows R and C up to run 35 were
made on the former top. Its testbench passed all twelve runs in the sign-off
command's bench check (run 12). The slice passed its whole sign-off (runs 15,
27 and 35), and the former top was routed and finished on the slice's views
and ended its whole sign-off SIGNOFF OPEN, with its failing items in
``signoff/pending`` (run 35).

The revised RTL has had these runs:

- The sign-off command's bench check passes all twelve runs, with
  ``write_rate_pct`` 100, ``lookup_rate_pct`` 100, ``lookup_latency_cycles``
  9, an entry loop of at most 173 cycles and a lane wait of at most 67.
  Three runs chain a second test after a fresh power-up reset
  (``workload`` then ``ready_duty``, ``latency`` then
  ``lookup_behind_commits``, ``ordering`` then ``burst_queue_full``),
  because the design check allows twelve runs.
- Coverage reaches 100% of lines and
  99.5% of branches in the top's whole sign-off of run
  50, and 100% of lines and 99.4% of branches in the slice's.
- ``make bench-mixed-cases`` and ``make bench-entries-16`` run one-sector
  tiles, the random size mix, the C6 sequence and cases A and B at 32
  entries with 80-cycle responses and at 16 entries with 50-cycle
  responses, and both fail as listed misses (run 41, rows A1 and A9), with
  the same figures on the RTL of release 1.2.
- Release 1.0 (runs 38 to 40) was the first layout of both levels and the
  first ``make signoff`` from a clean checkout: the slice ended SIGNOFF PASS
  and the top SIGNOFF OPEN on its one pending row.
- The reset-edge check of ``core_reset`` failed on the RTL of release 1.0
  (row A5), and the readies now fall one edge earlier (release 1.1).
- Release 1.2 holds lookups that enter the queue behind a waiting first
  beat of their tile, drops a solid first beat without its last flag as a
  sector error, holds a body's read until its header has reached the
  header pins, routes every later beat of a tile by its first beat, and
  holds ``rdN_sec_error`` to the body's last beat. Its layout flow repairs
  setup again after the hold repair, and the top's ECO reroutes at router
  markers. Run 50 is ``make signoff`` from a clean checkout of release 1.2
  (commit ``7489d96``). The slice's whole sign-off ends SIGNOFF PASS with 28 checks
  passed, and the top's ends SIGNOFF OPEN with 29 checks passed and drc open on
  its pending row alone. The faults check plants six
  faults, each taking out the fix of a row (A2, A3, A4, A5 twice and A8),
  and in the top's whole sign-off of run 50 the bench caught all six.
- The mutation check of run 50 catches 29 of 30 mutants on the
  top (18 of 20 in control logic) and 28 of 30 on the
  slice (16 of 20 in control logic). The survivors of that draw cannot be
  seen at the ports, for the reasons below.

.. list-table:: Surviving mutants of run 50
   :header-rows: 1
   :widths: 14 40 46

   * - mutants
     - change
     - why no port shows it
   * - top 27, top 91, slice 107
     - an entry's fields or count load into a free in-flight entry in a
       cycle without a first beat
     - the entry is not in use, and its allocation overwrites both before
       they are read
   * - top 103
     - the commit pick takes the lowest entry first instead of round robin
     - only the commit order of different tiles changes, and the interface
       leaves that order free
   * - slice 4, 22, 92, 104
     - the reset of a data slot is lost (a lookup queue slot's tile, an
       ingress slot's solid flag, a commit queue slot's tile, an entry number
       in the burst order queue)
     - each slot is written before it is read, and is read only under a
       valid bit that is reset
   * - slice 110
     - ``bo_addr``, ``bo_len`` and ``bo_entry`` change in cycles without a
       beat
     - the top takes them only with ``bo_valid`` on the first beat

Both Murphi models that ``make model`` runs pass, and with the original
rules they show the C1 deadlock and the R4 ownership fault (*Protocol
models*, section Results). The lane scheduler leaves what they state
unchanged (*grenadier-fba plan*, section Ordering models).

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
     - closed: ``core_reset`` passes on the revised RTL (bench check) and
       on the synthesized and routed netlists of both levels from three
       random starts and from all ones, and the four-state check finds all
       24 control outputs known for 600 cycles from cycle 8 after reset
       (run 39)
   * - R2
     - high
     - The entry lifetime loop crosses the top. For ``u_slice_0`` it adds 14
       to 26 cycles to the 80-cycle B latency, so 24 entries sustain 91% of
       the write rate, and 16 entries at 50 cycles 84%.
     - A loop table with slice and top shares, the entry freed when its
       header enters the commit queue, lane insertion without a request and
       grant round trip, and ``INFLIGHT_ENTRIES`` sized from the loop (32,
       see C6).
     - ``workload`` (``write_rate_pct``, one-sector tiles, 80-cycle responses,
       writers four slices apart), ``make bench-mixed-cases`` and ``make
       bench-entries-16`` (write rate per writer, entry loop and lane wait per
       slice and per column), run record 41
     - closed: one-sector tiles run at 100% on both writers at 32 entries with
       80-cycle responses and at 16 entries with 50-cycle responses, with an
       entry loop of 97 to 99 cycles (67 to 69 at 16 entries) in every column
       (run 41, both targets, and the same figures on the RTL of release 1.2)
   * - R3
     - high
     - Each slice gets a lookup every 8 cycles per reader. An 8-deep read
       list holding each lookup for an 80-cycle read plus about 11 cycles
       gives about 70% of the lookup rate.
     - ``READ_LIST_DEPTH`` = 16.
     - ``workload`` (``lookup_rate_pct`` on clear, solid and one-sector
       tiles with 80-cycle reads)
     - closed: ``lookup_rate_pct`` 100 on the revised RTL (bench check),
       as on the former top (run 12)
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
       passes on the revised RTL (bench check) as in run 12
   * - R5
     - high
     - About 1,540 east-west wires cross a 45 um spine between two columns,
       which has 1,640 tracks on M4 and M6. At 93% use it will not route.
     - The spine is sized from its track count: at 70.2 um the 1,792 wires
       of the worst cut use 70% of the M4 and M6 tracks. With the former top
       at 2.5 times its planned cells the detailed route did not converge
       there (runs 17 and 20), and the spine was 90.18 um in runs 21 to 35.
       The revised top is back at 70.2 um, in a die of 518.94 x 260.82 um
       (run 50).
     - top global and detailed routes (overflow, markers and congestion map in
       a run record)
     - closed: run 38's global route of the 70.2 um spine has no overflow
       (tightest gcell 118% of what the detailed route fills with ease, 4.3%
       of the die above 100%), its detailed route ends with no marker, and
       its run record describes the congestion map. The flow's detailed route of
       run 50 ends with no marker at either level; the routing check of the
       top's whole sign-off of run 50 passes (6 of 6 items).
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
     - closed: the top's sign-off timing meets setup and hold at the slow,
       typical and fast corners in both modes (run 50). The slice's 1,774
       port registers lie within 15.4 ps of their mean (run 50's slice
       sign-off). The top's port registers lay within 11.3 ps of their mean
       on release 1.0's layout (run 40); the top's clocks check of run 50
       passed, with every port register within its 45.45 ps allowance.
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
       the revised RTL (bench check), as they did on the former top and its
       slice netlists (run 15). Row A7 replaces the divider's reset with a
       free-running divider.
   * - R8
     - medium
     - Master 0 returns SLVERR for a 12-sector tile. Committing the header as
       compressed(12) points readers at a body that was not stored, and no
       error is visible.
     - A B error commits the tile as clear and sets a sticky bit. An R error
       is flagged from the failing beat to the last, and the body ends with
       its read-done as usual.
     - ``errors``
     - closed: ``errors`` passes on the revised RTL (bench check)
   * - R9
     - medium
     - With commits ahead of lookups, two commits in one slice hold the port
       for 4 cycles, and a lookup's header leaves at cycle 11.
     - Lookups go before a commit that has not started, and a commit waits at
       most 2 cycles. The latency table counts the wait behind commits
       (10 cycles, the limit).
     - ``latency`` (``lookup_latency_cycles``), the latency check in
       ``workload`` with writes committing
     - closed: 7 cycles without contention, 9 with commits on the revised
       RTL (bench check), as in run 12. Row A2 revises the bound behind
       commits to 13 cycles.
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
     - closed: ``ordering`` passes on the revised RTL (bench check)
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
     - closed: both pass on the revised RTL (bench check). The reader
       port's limit of 6 lookups per slice was needed, since 4 gave 66%.
   * - R12
     - medium
     - The gap between the slice rows could be taken for a channel and fail
       the 12 um limit at the first floorplan check.
     - The spine is a placement region of the top. The three column gaps are
       the plain channels, 11.61 um wide, with no rows and no cells.
     - floorplan check of the top (gap widths and their contents), in
       ``make signoff``; CI runs it on the slice
     - closed: the floorplan check of the top measures only the three
       column gaps of each row as channels and finds each 11.61 um wide
       (run 50). What the gaps may hold stays open in row A11.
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
       not hold the lookups queued before it, which return the old header
       and body. Lookups of its tile that enter the queue while it waits are
       held for the write, so they cannot hold it without bound. A beat that
       waits for an entry or an earlier write of its tile holds every lookup
       of its tile.
     - message model (two slices, two readers, two writers), ``ordering``
       with this case and the cases ``case_write_behind_lookups`` and
       ``case_lookup_mark_depth``
     - closed: the model deadlocks with the original rule, and ``ordering``
       passes on the revised RTL (bench check of run 50)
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
     - closed: the model, and ``random`` with all four seeds on the revised
       RTL (bench check)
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
     - closed: both runs pass on the revised RTL (bench check) and on the
       netlists of both levels, and the sign-off timing of the slice passes
       at every corner in both modes, and the top's meets setup and hold
       (run 50)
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
     - closed: ``ordering`` passes on the revised RTL (bench check)
   * - C5
     - medium
     - A hardened slice has no activity of its own at the top, so the top's
       IR analysis could pass its 2% with eight slices counted at a guessed
       load instead of about 400 mA.
     - Each slice instance counts at the top with the power of the slice's
       own sign-off run, and the plan states the expected slice power (about
       35 mW).
     - sign-off IR drop of the top after the slice's own sign-off run
     - closed: on release 1.2's layout the slice reads
       0.29% and 0.42% against its 1% and the top 1.24% and 1.62% against its
       2% (run 50). All are estimates, since they take each
       SRAM at 5 mW with its typical-only Liberty
   * - C6
     - high
     - One-sector tiles of ``u_slice_0`` wait up to 32 cycles for a lane
       behind 32-beat bursts of other slices. The loop grows to 124 cycles,
       which needs 31 entries, and 24 entries give 77% of the write rate.
     - ``INFLIGHT_ENTRIES`` = 32, a lane wait of 32 cycles in the loop table,
       and a size mix in the throughput run.
     - ``workload`` (``write_rate_pct`` with the size mix), ``make bench-
       mixed-cases`` (the C6 sequence at 32 entries), run record 41
     - closed at 32 entries: the C6 sequence runs at 100% on both writers with
       an entry loop of at most 159 cycles and a lane wait of at most 43 (run
       41); at 16 entries it stays a listed miss under row A9
   * - A1
     - high
     - Case B of the plan's entry-loop section: writer 0 sends tiles of 32,
       32, 1, 1, 1, 1, 1 and 32 sectors and then one-sector tiles, and writer
       1 sends from tile 7 at cycle 20 tiles of 32, 32, 1 and 16 sectors and
       then one-sector tiles. With lanes started in plain round robin among
       the slices, the one-sector bodies of a slice that falls behind wait
       until every other slice has had a lane, and by cycle count the entry
       loop needs 37 entries against 32 (case A needs 34).
     - A free lane starts the slice with the longest burst queue, and slices
       with equal queues take turns in round robin. By the same count case A
       then needs 32 entries with none to spare and case B 35, and oldest
       first would need 34 and 35, so no order alone fits such sequences into
       32 entries. Requirement 6 stays open for them, as a listed miss.
     - ``make bench-mixed-cases`` (run ``mixed_cases``: cases A and B at
       80-cycle responses, write rate per writer, fails below 100%)
     - open, a listed miss: ``make bench-mixed-cases`` on the revised RTL
       runs case A at 100% on both writers, and case B at 99% on writer 0,
       which loses 3 cycles before tile 1177, so the run fails
   * - A2
     - medium
     - Both masters return a B response for slice 2 in each of two
       consecutive cycles while a lookup of another tile waits in slice 2's
       queue. Each of the four commits goes ahead of the lookup once it has
       waited 2 cycles, so the lookup waits 6 port cycles and reaches its
       header port in cycle 13, where the revised plan counted 10. The
       9-place order FIFO, sized for 10 cycles, then fills, and a reader in
       raster order loses lookups while the slices commit.
     - The plan states up to 13 cycles behind commits to the same slice and 7
       without contention, within the limit of 10 that applies without
       contention. The port priorities stay. The order FIFO has 16 places,
       each with its answer, for a place that is held up to 12 cycles.
     - ``latency`` run, second test ``lookup_behind_commits``: both masters
       return a B response for slice 2 in each of two consecutive cycles ahead
       of lookups at every offset from -2 to +10 cycles, with a raster reader
       alongside; bound 13 cycles behind commits, 10 without contention,
       order, newest header and rate checked; fault ``order_places_nine`` must
       fail it
     - closed: 13 cycles behind the four commits, 7 without contention, at
       most 12 order places held counted at the ports, lookup rate 100%, every
       lookup answered in order (bench check of run 50); with 9 order places
       the run fails at 99% (sign-off faults check). The bound of 13 has no
       margin
   * - A3
     - high
     - WREADY of master 0 is low for one cycle while its W output register
       holds a beat and the queue behind it holds more. A clock gate's enable
       must come from registers, so a W output register behind a gate alone
       cannot load in the cycle in which WREADY takes its beat, and the port
       moves a beat only every other cycle.
     - Registers that hold their value while a ready is low keep a hold
       multiplexer (ready-held registers: the W, AW and AR output registers,
       the AR spare, the header output register and the reader port's spine
       register), and their next value is chosen from registers. Every other
       data register has no reset and loads through a clock gate, or in every
       cycle.
     - ``workload`` run, second test ``ready_duty``: AWREADY, WREADY and
       ARREADY of each master and the header and sector readies of each reader
       dropped for one cycle in every 2, 3, 5 and 8, each alone, with every
       payload held until taken; fault ``w_register_every_other_cycle`` must
       fail it
     - closed: every port moves exactly the ready's duty (50.0%, 66.7%, 80.0%,
       87.5%, and 100% with every ready high), with no cycle lost (bench check
       of run 50); a W output register that cannot reload on the taking edge
       fails the run (sign-off faults check)
   * - A4
     - high
     - A core reset cuts bursts whose B responses are still owed. If the
       fabric keeps them, the B for ID 0x45 comes after the reset and
       completes the new tile in entry 5 of slice 2 before that tile's own
       burst has its response, so its header is visible before its body is
       written. A BREADY set from a flop right after the top's reset also
       takes responses while the slices are still in reset, and they are
       lost.
     - The fabric's interconnect must be reset with ``core_rst_n`` and drop
       every burst and owed response. BREADY and RREADY come from flops that
       are set only once every slice has left reset and ended its header
       clear.
     - ``core_reset`` (BREADY and RREADY checked low from the fifth edge after
       the fall until 256 cycles after the reset ends, in every run; stray B
       and R responses offered on every edge of that window in each core
       reset); fault ``bready_in_clear`` must fail it
     - closed: in all 11 core resets of the run the stray responses were
       offered on 259 to 277 edges each and none was taken (bench check of run
       42); a BREADY that rises straight after the reset fails the run (sign-
       off faults check). The window's last 6 or 7 cycles, between 256 cycles
       after the reset and the end of the clear, are not checked from the
       ports
   * - A5
     - medium
     - A writer offers a beat in the cycle in which ``core_rst_n`` falls.
       ``wr0_ready``, a flop behind the reset's distribution register, stays
       high until the fourth edge, so beats are taken on each of the first
       four edges, and they go into logic that the fourth edge clears. The
       plan did not say what becomes of them.
     - The readies fall one edge before the logic behind them: the clock
       controller clears the ready enable with the synchronizer's output, and
       the AXI4-Lite readies follow the lite reset's synchronizer. A transfer
       completed on the first three edges is discarded, as *grenadier-fba
       ports and registers* states.
     - ``core_reset`` (``reset_edges``: every port offered a transfer from
       each edge 1 to 8 after the fall of the core reset, the lite reset and
       both, at both phases of ``lite_clk_out``, failing on a transfer taken
       on or after the edge at which the logic behind the port takes its
       reset); faults ``ready_on_reset_edge`` and ``lite_ready_on_reset_edge``
       must fail it
     - closed by an RTL change: the check failed on the RTL of release 1.0
       (writer, reader, B and R transfers taken on the fourth edge, and
       AXI4-Lite transfers on the third ``lite_clk_out`` edge of a lite reset,
       each the edge of the logic's reset). The readies now fall on the third
       edge and on the second ``lite_clk_out`` edge, and the run passes (bench
       check of run 50)
   * - A6
     - medium
     - The AXI4-Lite slave registers its readies on ``lite_clk``, so
       ``cfg_awready`` and ``cfg_wready`` can stay high for one ``lite_clk``
       edge after the core reset reaches the configuration. A
       ``SURFACE_ENABLE(2)`` write taken on that edge lands in registers that
       are in reset, or is applied to the fresh registers after it, and
       surface 2 may be enabled after a reset that must disable it.
     - The configuration registers enter reset on the sixth edge after the
       fall, two edges after the other core registers, and the readies fall
       on the fourth or fifth. A write that the slave took before its readies
       fell and has not applied is answered OKAY and dropped.
     - ``core_reset`` (``lite_write_across_core_reset``: a
       ``SURFACE_ENABLE(2)`` write issued 0 to 7 cycles before the reset gets
       OKAY and reads 0 after it; ``lite_write_after_core_reset``: a write
       waiting through the reset is taken in the first cycle of its ready and
       takes effect)
     - closed: ``core_reset`` passes on the revised RTL with both cases
       (bench check)
   * - A7
     - medium
     - Both resets are held at power-up, and the clock controller ran
       ``lite_clk_out`` at the core rate while both were asserted. An
       AXI4-Lite master clocked from the pin and timed for 550 MHz saw edges
       at 1.1 GHz.
     - A free-running divider without reset enables the ``lite_clk`` gate, so
       ``lite_clk_out`` keeps half the core rate through every reset, and
       only ``scan_en`` opens the gate fully.
     - ``core_reset`` (both resets at once: 8 edges of ``lite_clk_out`` in 16
       core cycles), and the testbench's rate check of ``lite_clk_out`` in
       every run outside that case
     - closed: all twelve runs pass on the revised RTL (bench check), and
       ``core_reset`` counts 8 edges of ``lite_clk_out`` in 16 core cycles
       with both resets held
   * - A8
     - high
     - Both masters hold WREADY low while slice 0 completes 32 bodies, so its
       burst queue in the lane scheduler is full and the write pointer names
       the head. The entry at the write pointer loaded the slice's length in
       every cycle, so the head's length is overwritten, and the burst that
       next takes a lane gets the wrong number of slots, which mixes the
       beats of two bursts on one master.
     - The entry at the write pointer loads only while the queue is not full.
     - ``ordering`` run, second test ``burst_queue_full`` (WREADY held low on
       both masters while slice 0 completes 32 bodies of 1 to 3 sectors, then
       released one master at a time; length, beats and data of every burst
       checked), the fabric model's check of AWLEN against the beats of each W
       burst in every run, and an assertion in the lane scheduler that no
       body is queued into a full queue unless that slice starts a burst in
       the same cycle, armed once the scheduler's reset has been seen; fault
       ``burst_queue_full_load`` must fail the test
     - closed: the run passes with 32 complete bodies waiting and no burst
       started (bench check of run 50). With the fix taken out, the burst
       length check fails in ``burst_queue_full``. With the queue built 16
       lengths deep (``BURST_QUEUE_DEPTH`` 16), the assertion fires in that
       test at the 17th body
   * - A9
     - medium
     - With 16 entries and 50-cycle write responses, the C6 sequence needs 25
       entries by cycle count and other mixed sequences 26 to 29, so the
       short case of requirement 6 misses 100% with mixed sizes. One-sector
       tiles need exactly 16.
     - None in hardware at 16 entries. The design is built with 32, and the
       plan lists 16 entries with mixed sizes as a miss of requirement 6.
     - ``make bench-entries-16`` (one-sector, random mixed, the C6 sequence
       and cases A and B at 16 entries with 50-cycle responses), run record 41
     - open, a listed miss (``signoff/pending``): one-sector and random mixed
       tiles run at 100%, the C6 sequence at 94% on both writers, case A at
       95% and case B at 93% and 94% (run 41)
   * - A10
     - low
     - The revised plan counted the read list loop through the header output
       register and an AR issue stage (91 + n cycles), a path that the sector
       read does not take.
     - The loop follows the read from the in-order select through the answer
       register, the sector read queue, the spine register and the AXI AR
       register, and the read-done back through the arrival and read-done
       registers: 90 + n cycles, so 16 entries still cover 32-sector bodies
       at one lookup every 8 cycles.
     - ``workload`` (``lookup_rate_pct`` with 80-cycle reads)
     - closed: ``lookup_rate_pct`` 100 on the revised RTL (bench check)
   * - A11
     - low
     - The revised plan called the three column gaps channels with wires and
       repeaters, while the floorplan removes their rows and blocks them. A
       wire across a gap that is planned with a repeater in it finds no site.
     - The channels hold wires only and no cells.
     - ``make top-check`` (reads the finished DEF and fails on any standard
       cell, taps and fillers included, that reaches into a column gap),
       ``make top-check-bad`` (a copy with one buffer moved into a gap must
       fail)
     - closed: no standard cell in any of the six column gaps of the finished
       top of run 50, and the bad copy fails
   * - A12
     - low
     - The revised plan's pin table put the writer pins on M5 and M7 over
       columns 1 and 2, while its text put them on M5 alone from column 0 to
       column 3, so a pin check written from either section fails on the
       other.
     - Both sections give the placement of run 50: M5, x 152.36 to 255.08
       um of the north edge.
     - ``make top-check`` (writer pins on the north edge between the middles
       of columns 0 and 3, no pin above the top's routing layer)
     - closed: ``make top-check`` finds the 608 writer pins on the north
       edge within x 74.547 to 377.811 um and no signal layer above M7 (run
       50)
   * - A13
     - low
     - The revised plan gave the slice as 14,744 logic cells in its layout
       results and 14,760 in its size table, and the top as 83,250 and
       83,858, so the cells added in layout and the margin to the
       requirements' 209,000 came out differently in two sections.
     - Every section takes the counts of run 50 (slice 14,934 synthesized
       and 22,053 placed, top 49,472 and 100,433) and derives the cells
       added in layout from them (7,119 and 50,961).
     - *grenadier-fba plan*, section Size: one table of cell counts that the
       other sections cite
     - closed: every cell count of the plan stands once, in the table of
       section Size, from run 50
   * - A14
     - low
     - The revised plan adds six flops to the slice for ``bo_queued`` and its
       length but kept its scan chains at 1,154 flops each, and kept the
       top's chains at about 7,640 flops, a figure from the former top's
       25,508 flops. Both lengths contradicted the plan's own flop counts.
     - The slice's chains are 1,159 or 1,160 flops (4,637 in all, with the
       slice-number input), and the top's 6,876 or 6,877 (a top segment of
       2,239 or 2,240 of its 17,913 scan flops, then the four chains of its
       slice), as stitched in run 50.
     - ``make scan-shift-sim``, ``make scan-shift-sim-top`` (shift through
       every chain of the stitched netlists)
     - closed: both shift 200 bits through every chain at 5.0 ns, four
       slice chains of 1,159, 1,159, 1,159 and 1,160 flops and eight top
       chains of 6,876 flops (6,877 in chain 3), on the stitched netlists of
       run 50
