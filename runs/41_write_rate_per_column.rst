Run 41: write rate, entry loop and lane wait per column
=======================================================

Run 41 measures the write rate of requirement 6 at both of its configurations on the RTL of runs 38
to 40, which is unchanged since commit ``e79090c``. The testbench and the script are those of commit
``189ad85``. Both targets were run with four simulator threads, one after the other::

  make bench-mixed-cases THREADS=4
  make bench-entries-16 THREADS=4

``make bench-mixed-cases`` runs the design as built, with 32 in-flight entries, and 80-cycle write
responses. ``make bench-entries-16`` builds every slice with 16 entries (``FBA_ENTRIES_16``) and
returns write responses after 50 cycles. Each run first holds the write responses of slice 2 and
counts the bursts that it issues, which gave 32 and 16 entries. Both then run the same five
sequences: the one-sector and solid tiles and the random mixed sizes with lookups of the
``workload`` run, the C6 sequence, and cases A and B of *grenadier-fba plan*, section Entry
lifetime. In the C6 sequence both writers start in the same cycle with a 32-sector tile, writer 0
at tile 2049 (slice 1) and writer 1 at tile 6149 (slice 5, in the same column), and then send
one-sector tiles in raster order, 800 tiles each. Both lanes therefore start 32-beat bursts in one
cycle, and the one-sector bodies of every slice, ``u_slice_0`` among them, queue behind them. Each
simulation took under 2 s of wall time (13,045 and 12,925 cycles).

The write rate of a writer is its beats divided by the cycles from its first to its last beat
taken, rounded down, so 100% means that the writer never lost a cycle. The entry loop runs from the
first beat taken at the writer port to the write response at the master port, plus the 4 cycles of
the return to the commit queue. The lane wait runs from the body's arrival in its slice to its
first W beat at a master and includes the 10 fixed cycles from the slice's acceptance of a
one-sector body to its W beat. Column c holds slices c (north row) and c + 4 (south row).

Write rate
----------

====================  ============  ============  ============  ============
sequence              32: writer 0  32: writer 1  16: writer 0  16: writer 1
====================  ============  ============  ============  ============
one-sector and solid  100%          100%          100%          100%
random mixed sizes    100%          100%          100%          100%
C6 sequence           100%          100%          94%           94%
case A                100%          100%          95%           95%
case B                99%           100%          93%           94%
====================  ============  ============  ============  ============

32 is the run at 32 entries with 80-cycle responses, and 16 the run at 16 entries with 50-cycle
responses. Both targets fail, as listed misses of requirement 6::

  write rate, 32 entries: FAIL listed miss of requirement 6: case B writer 0 99%
  write rate, 16 entries: FAIL listed miss of requirement 6: C6 sequence writer 0 94%, C6 sequence
  writer 1 94%, case A writer 0 95%, case A writer 1 95%, case B writer 0 93%, case B writer 1 94%

At 32 entries only case B misses, and its figures equal run 38's::

  case B: writer 0 took 893 beats of 800 tiles in 896 cycles (99%), second half of its tiles at 100%
  case B: writer 0 lost cycles at tile 1177 (size 1, cycle 11281): 3 before, 0 held; 3 cycles in all

At 16 entries each writer loses 20 to 37 cycles near the start of a case and then about 2 cycles
in every 66 for as long as the one-sector tiles follow, so the second half of each case runs at
96% or 97%::

  C6: writer 0 took 831 beats of 800 tiles in 875 cycles (94%), second half of its tiles at 96%
  C6: writer 0 lost cycles at tile 2131 (size 1, cycle 7573): 20 before, 0 held; tile 2137 (size 1,
  cycle 7581): 2 before, 0 held; tile 2201 (size 1, cycle 7647): 2 before, 0 held; ...

The random mixed sizes run at 100% in both configurations. Their tiles average about 12 sectors, so
each slice allocates far less often than every 4 cycles, and this phase does not load the entries
as the three cases do.

Entry loop and lane wait
------------------------

Each cell gives the largest and the mean value in cycles (largest / mean).

====================  ======  ===========  ===========  ===========  ===========
sequence              column  32: loop     32: wait     16: loop     16: wait
====================  ======  ===========  ===========  ===========  ===========
one-sector and solid  0       99 / 98.2    11 / 10.2    69 / 68.2    11 / 10.2
                      1       98 / 97.2    11 / 10.2    68 / 67.2    11 / 10.2
                      2       97 / 97.0    10 / 10.0    67 / 67.0    10 / 10.0
                      3       98 / 98.0    10 / 10.0    68 / 68.0    10 / 10.0
random mixed sizes    0       175 / 138.3  77 / 31.3    145 / 108.3  77 / 31.3
                      1       176 / 139.9  53 / 31.7    146 / 109.9  53 / 31.7
                      2       174 / 141.4  55 / 29.4    144 / 111.4  55 / 29.4
                      3       181 / 143.1  53 / 29.8    151 / 113.1  53 / 29.8
C6 sequence           0       129 / 128.0  41 / 40.0    101 / 80.2   43 / 22.2
                      1       159 / 128.2  43 / 40.9    129 / 81.3   44 / 24.0
                      2       129 / 127.0  42 / 40.0    101 / 80.3   44 / 23.3
                      3       130 / 129.0  42 / 41.0    102 / 81.2   44 / 23.2
case A                0       161 / 129.6  44 / 41.3    131 / 81.0   44 / 22.7
                      1       160 / 128.6  45 / 41.5    130 / 81.2   46 / 24.0
                      2       131 / 128.4  44 / 41.4    102 / 79.7   45 / 22.7
                      3       160 / 129.5  43 / 41.4    130 / 81.1   44 / 22.9
case B                0       165 / 129.3  44 / 41.0    135 / 73.8   48 / 15.4
                      1       160 / 129.0  45 / 41.9    130 / 71.9   45 / 14.8
                      2       131 / 128.4  44 / 41.3    102 / 71.6   45 / 14.6
                      3       176 / 130.1  53 / 41.8    146 / 74.5   59 / 16.2
====================  ======  ===========  ===========  ===========  ===========

====================  ======  ===========  ===========  ===========  ===========
sequence              slice   32: loop     32: wait     16: loop     16: wait
====================  ======  ===========  ===========  ===========  ===========
one-sector and solid  0       98 / 98.0    10 / 10.0    68 / 68.0    10 / 10.0
                      1       97 / 97.0    10 / 10.0    67 / 67.0    10 / 10.0
                      2       97 / 97.0    10 / 10.0    67 / 67.0    10 / 10.0
                      3       98 / 98.0    10 / 10.0    68 / 68.0    10 / 10.0
                      4       99 / 98.5    11 / 10.5    69 / 68.5    11 / 10.5
                      5       98 / 97.5    11 / 10.5    68 / 67.5    11 / 10.5
                      6       97 / 97.0    10 / 10.0    67 / 67.0    10 / 10.0
                      7       98 / 98.0    10 / 10.0    68 / 68.0    10 / 10.0
random mixed sizes    0       175 / 138.5  56 / 31.5    145 / 108.5  56 / 31.5
                      1       172 / 139.9  53 / 31.6    142 / 109.9  53 / 31.6
                      2       174 / 141.1  55 / 29.0    144 / 111.1  55 / 29.0
                      3       178 / 142.0  51 / 28.7    148 / 112.0  51 / 28.7
                      4       175 / 138.2  77 / 31.2    145 / 108.2  77 / 31.2
                      5       176 / 140.0  49 / 31.7    146 / 110.0  49 / 31.7
                      6       174 / 141.8  54 / 29.7    144 / 111.8  54 / 29.7
                      7       181 / 144.2  53 / 30.9    151 / 114.2  53 / 30.9
C6 sequence           0       129 / 129.0  41 / 41.0    101 / 81.2   43 / 23.2
                      1       159 / 129.1  42 / 41.8    129 / 81.4   44 / 24.1
                      2       128 / 128.0  41 / 41.0    100 / 80.3   43 / 23.3
                      3       128 / 128.0  40 / 40.0    100 / 80.1   42 / 22.1
                      4       127 / 127.0  39 / 39.0    99 / 79.2    41 / 21.2
                      5       159 / 127.3  43 / 40.0    129 / 81.3   43 / 24.0
                      6       129 / 126.1  42 / 39.1    101 / 80.3   44 / 23.3
                      7       130 / 130.0  42 / 42.0    102 / 82.2   44 / 24.2
case A                0       161 / 129.8  44 / 41.2    131 / 81.0   44 / 22.4
                      1       160 / 128.7  45 / 41.4    130 / 81.9   46 / 24.6
                      2       131 / 128.4  44 / 41.4    102 / 79.4   45 / 22.4
                      3       131 / 129.5  43 / 41.5    102 / 81.5   44 / 23.5
                      4       130 / 129.4  42 / 41.5    102 / 81.0   44 / 23.0
                      5       130 / 128.5  43 / 41.5    102 / 80.5   45 / 23.5
                      6       130 / 128.5  43 / 41.5    102 / 80.1   45 / 23.1
                      7       160 / 129.5  42 / 41.2    130 / 80.6   44 / 22.3
case B                0       165 / 129.9  44 / 41.3    135 / 74.8   48 / 16.1
                      1       160 / 129.7  45 / 42.4    130 / 71.8   45 / 14.5
                      2       131 / 128.9  44 / 41.7    101 / 71.5   44 / 14.3
                      3       131 / 129.0  43 / 41.0    101 / 72.2   43 / 14.2
                      4       131 / 128.6  43 / 40.6    102 / 72.8   44 / 14.8
                      5       131 / 128.3  44 / 41.3    102 / 72.0   45 / 15.0
                      6       130 / 128.0  43 / 41.0    102 / 71.8   45 / 14.8
                      7       176 / 131.2  53 / 42.6    146 / 76.9   59 / 18.3
====================  ======  ===========  ===========  ===========  ===========

The largest entry loops of the mixed sequences come from 32-sector tiles, whose further beats in
and out add 62 cycles to the loop without its lane wait. Less the 10 fixed cycles, the largest lane
wait at 32 entries is 33 cycles for the C6 sequence, 35 for case A and 43 for case B, against 33,
34 and 43 in the cycle count of the plan. At 16 entries the mean lane wait of the three cases falls
to between 14 and 25 cycles, fixed cycles included, since the writers stall and the lane backlog
drains. The one-sector entry loop of ``u_slice_0`` in the C6 sequence is at most 129 cycles from
the writer port, which counts the 3 cycles from the port to the slice's ingress, against the
plan's 128 cycles from allocation.

A scratch copy of the RTL with fewer entries per slice (the same test, not a flow run) kept the C6
sequence at 100% down to 29 entries and case A down to 30, while case B gave 99% at 31 entries.
The count in the plan leaves the C6 sequence and case A no entry to spare at 32, so it is 2 to 3
entries more cautious than the RTL for these sequences. The cause of the difference was not traced.

Design review rows
------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - row
     - what this run shows
   * - R2
     - One-sector and solid tiles run at 100% on both writers at 32 entries with 80-cycle responses
       and at 16 entries with 50-cycle responses, with an entry loop of at most 99 and 69 cycles
       and a lane wait of at most 11 cycles in every column. With the bench check's
       ``write_rate_pct`` of 100, every run of the row has passed, so this run closes it.
   * - C6
     - At 32 entries with 80-cycle responses the C6 sequence and the random mixed sizes run at
       100% on both writers. The lane wait of the C6 sequence is at most 43 cycles (33 beyond the
       fixed cycles, as the count gives), and its entry loop at most 130 cycles for one-sector
       tiles and 159 for the 32-sector tiles. This run closes the row at the built entry count.
       The same sequence at 16 entries belongs to row A9.
   * - A1
     - Case B stays a listed miss: writer 0 runs at 99% at 32 entries (893 beats in 896 cycles).
       Case A runs at 100% on both writers.
   * - A9
     - The 16-entry run now builds the C6 sequence and cases A and B and shows the miss that the
       count gives: 94% and 94% for the C6 sequence, 95% and 95% for case A, 93% and 94% for case
       B. One-sector tiles and the random mixed sizes run at 100%. The row stays a listed miss,
       now measured.

What was not checked
--------------------

Each sequence ran once, with seed 0 and fixed response latencies. The write rate is rounded down
to a whole percent. The lane wait takes the body's arrival in its slice as the last beat at the
writer port plus 2 or 3 cycles, which holds only while the write crossbar does not hold the beat.
Neither target runs in CI or in the sign-off command's bench check, whose twelve runs passed on
commit ``189ad85`` (``--only lock,design,bench``, 15 of 15 items).
