Run 46: flat timing with the slice's SRAM derate
================================================

The slice's constraints derate its SRAMs (``fakeram_256x128`` and ``fakeregfile_64x64``) by 0.90
early and 1.10 late, because the kit gives them a typical view only. The top's constraints held
only the 5% derate on every cell, and flat timing and the top's hand-off files are read from them.
A path launched by an SRAM was therefore about 10.9 ps better flat than under the slice's own
rule, which is as much as the flat setup margin at the slow corner (+13.4 ps) and twice the flat
hold margin at the fast corner (+5.4 ps).

Both top constraint files (func and shift) now carry the slice's two SRAM derate lines, in the
slice's own form. The top holds no SRAM, so at the top alone they match lib cells without an
instance and change nothing. Flat timing reads the top's func file, and the hand-off writer
copies both lines into each of the top's resolved files, so both now judge the SRAMs as the slice
does.

Runs
----

Both levels were built with ``make top-finish`` from commit ``6d0aa9f`` with an
empty ``build/``. Every flat figure before the change equals run 43's, and the finished layouts
were then timed twice with ``make flat-timing``: once with the constraints of ``6d0aa9f``, and
once with the derate added. The paths through the SRAMs come from a further flat session at
each corner, the same script with a hook that reports the worst paths launched by and captured
at the SRAMs of each kind. The hook is not part of the flow.

=================================  ================  ================
figure                             before            after
=================================  ================  ================
setup, slow                        +13.4 ps, TNS 0   +13.4 ps, TNS 0
setup, typical / fast              +135.4 / +197.1   +135.4 / +197.1
hold, slow / typical / fast        +15.3 / +8.1 /    +15.3 / +8.1 /
                                   +5.4 ps           +5.4 ps
insertion, slow (late)             534.1 ps          534.1 ps
skew, slow (late)                  80.0 ps           80.0 ps
skew, fast (early / late)          41.9 / 48.6 ps    41.9 / 48.6 ps
=================================  ================  ================

None of the worst paths starts or ends at an SRAM, so the worst slacks do not move. The clock
arrival tables of all three corners are identical before and after, since no SRAM lies on the
clock tree. ``scripts/check_flat_timing`` passes 12 of 12 on both, and ``make flat-timing-bad`` still
fails each of its bad inputs for its own reason.

Every path launched by an SRAM loses 10.9 ps at every corner, which is 5% of the SRAM's 218 ps
clock-to-output arc::

  slow  setup  fakeram_256x128   u_slice_4/u_header.u_ram.u_ram/rd_out[94]
               to u_slice_4/g_reader[1].u_read_list.entry_valid[10]/D     +245.2 -> +234.3 ps
  slow  hold   fakeram_256x128   u_slice_6/u_header.u_ram.u_ram/rd_out[113]
               to u_slice_6/u_header.merge_data[113]/D                    +204.4 -> +193.5 ps
  fast  hold   fakeram_256x128   u_slice_3/u_header.u_ram.u_ram/rd_out[113]
               to u_slice_3/u_header.merge_data[113]/D                    +199.6 -> +188.7 ps
  slow  setup  fakeregfile_64x64 u_slice_0/u_sector_ram.u_ram_0/rdata_out[33]
               to u_slice_0/u_burst.bo_data[33]/D                         +512.3 -> +501.4 ps
  fast  hold   fakeregfile_64x64 u_slice_6/u_sector_ram.u_ram_0/rdata_out[0]
               to u_slice_6/u_burst.bo_data[0]/D                          +204.0 -> +193.1 ps

Paths captured at an SRAM keep their slack, since the derate acts on cell delays and not on the
SRAM's setup and hold checks. They are the tightest SRAM paths::

  slow  setup  u_slice_6/g_reader[1].u_lookup.slot_tile[0][7] to the header SRAM's addr_in[2]   +76.0 ps
  fast  hold   u_slice_0/u_header.merge_data[110] to the header SRAM's wd_in[110]               +15.8 ps
  fast  hold   u_slice_0/u_ingress.stage_write to the sector SRAM u_ram_0's wen_in              +20.8 ps

The header SRAM's hold time of 50 ps at that pin comes from its typical view at every corner
and carries no derate, at either level.

The top alone
-------------

The top's sign-off slack check (``signoff run signoff/fba_top.toml --only slack``) gave the same 45
items before and after the change, to the last digit: setup +19.963 ps (SS), hold +9.485 ps (FF),
with the same endpoints. Its effective constraints hold the two SRAM lines, and the command noted
nothing about them. The change of the top's constraints also reran the top's flow from synthesis,
since every stage signs its constraints. The finished DEF, netlist, SPEF and GDS of that rebuild
are byte for byte those of the first build, so the figures above hold for both.

``make handoff-sdc-check`` on that build passed all 57 comparisons of both levels, the largest
difference 0.047 ps, against slack runs on the changed constraints. Each of the 12 resolved files,
the top's six among them, holds the four SRAM derate lines (early and late for each SRAM) with
the lib cells named in full, as ``fakeram_256x128/fakeram_256x128``.

Not run
-------

The top's whole sign-off was not run on the changed constraints.
