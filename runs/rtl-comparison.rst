RTL comparison on run 8 and run 12
==================================

Cause
-----

The sign-off's ``rtl`` check pairs a netlist register with the RTL register of the same name before it
searches for partners by behaviour, and it keeps a name pair even when the pair differs. On our netlists
two synthesis steps reuse RTL names for other bits:

- Yosys joins the write ports of neighbouring words of an unpacked array into wide ports
  (``memory_share``) and then widens the array (``opt_mem_widen``). ``memory_map`` names the flops by the
  wide word, so ``status_counters.count`` (18 x 32) becomes 9 words of 64 bits and
  ``ddp_decoder.header`` (16 x 8) becomes 2 words of 64 bits. The check reads the RTL without widening,
  so ``count[w][b]`` of the netlist (which holds RTL ``count[2w][b]`` for b < 32) pairs with RTL
  ``count[w][b]``, and ``header[1][0..7]`` (RTL ``header[8]``) pairs with RTL ``header[1]``.
- FSM extraction recodes ``reorder_store.state_q`` and ``ddp_decoder.bytes_entry`` to one-hot under the
  same names. For ``state_q`` the netlist's bit 0 is the idle flag and bit 2 is new, while RTL bit 0 is
  the low code bit (``00 -> --1``, ``01 -> 1--``, ``10 -> -1-`` in the recode log). On run 8 the check did
  not find this coding. On run 12 it did.

Every other miss on run 8 is a reader of those registers:

- The 96 egress RAM ``wdata_in`` bits are ``status_values``, the counter read select.
- The bank ``ce_in`` and ``we_in`` and the merge registers of the reorder store read ``state_q``.
- Of the 2,214 reorder manager registers that differ, 2,213 are in the one-cycle fanout of
  ``store_write_ready`` and the last (``written_q``) is in that of ``store_block_written``. Both
  signals are decoded from ``state_q``. The 64 unmatched ``dir_age_q`` bits read ``written_q``, which
  ended up without a partner. We checked this with a cone selection on the RTL of 440b777.
- The ``g_table`` byte registers of the decoder load through clock gates enabled by ``bytes_entry``.

The pattern of orphans fits only this mapping. Netlist ``count[0..3][32..63]`` and RTL ``count[10]``,
``count[12]``, ``count[14]`` and ``count[16]`` are left without partners, because their true partners
were already taken by name. Netlist ``count[4..8][32..63]`` found RTL ``count[9]`` to ``count[17]`` by
behaviour.

Evidence
--------

Full design at the present RTL (``1_1_yosys_canonicalize.rtlil`` of run 12, ``synth -flatten -run :fine``)::

   Widening base width of memory u_record_builder.header_line in module taconite_ddp by factor 4.
   Widening base width of memory u_record_builder.crc_line in module taconite_ddp by factor 2.
   Widening base width of memory u_ddp_decoder.header in module taconite_ddp by factor 8.
   Widening base width of memory u_status_counters.count in module taconite_ddp by factor 2.
   Recoding FSM `$fsm$\u_ddp_decoder.bytes_entry$28292' ... mapping auto encoding to `one-hot`
   Recoding FSM `$fsm$\u_reorder_store.state_q$28302' ... mapping auto encoding to `one-hot`

``mem.json`` of run 8 gives ``u_status_counters.count WIDTH 64 SIZE 16`` and
``u_ddp_decoder.header WIDTH 64 SIZE 2``. ``header_line`` and ``crc_line`` become a single wide word, so
their new names exist nowhere in the RTL and the search pairs them correctly.

The decoder alone reproduces the widening. The synthesis-like reading gives
``header[0..1][0..63]`` and a plain reading gives ``header[0..15][0..7]``. The reorder store alone gives
a third ``state_q`` bit. The counters widen only in the full design, not when the module is
synthesized alone.

Fix
---

The arrays are mapped to flops in the canonicalize step, before synthesis runs its memory passes
(``flow/scripts/synth_memories.tcl`` as ``SYNTH_CANONICALIZE_TCL``, with ``proc`` and
``memory -nowiden -nordff``, commit c7c8f80). No RTL change is needed. The only flop names that change are those of
the four widened arrays, and with ``-nofsm`` also the one-hot state bits.

``-nofsm`` in ``SYNTH_ARGS`` keeps the binary state codes, and is not taken. The present netlist does not need
it, but run 8 shows that the check can miss a recoded machine. It adds a decode ahead of
``store_write_ready`` and of the decoder's byte clock-gate enables, so it should go in only with a timing
run.

Results
-------

All rows are the check run with ``--only rtl``. The RTL of the last three rows is ebcf032.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers
     - Macro inputs
     - Without partner (RTL / netlist)
     - Time
   * - run 8 routed (440b777), stock settings
     - 3,145 of 30,322 differ
     - 134 of 2,846 differ
     - 165 / 145
     - 1,364 s
   * - run 12 placed, stock settings
     - 344 of 31,441 differ
     - 96 of 2,846 differ
     - 0 / 136
     - 728 s
   * - synthesized, memory hook
     - 31,343 of 31,440 proved, 97 on random cycles
     - 2,846 of 2,846 proved
     - none
     - 861 s
   * - synthesized, memory hook and ``-nofsm``
     - 31,352 of 31,450 proved, 98 on random cycles
     - 2,846 of 2,846 proved
     - none
     - 852 s

Both synthesized netlists show 0 differences in 64 random runs of 20,000 cycles. The undecided points
are ``connection_cam.tag_q`` and the CRC registers, as on run 12. Synthesis with the hook gives 157,003
cells and 40,502 um² (run 12: 157,490 cells and 40,554 um²), and with ``-nofsm`` as well it gives
157,166 cells and 40,531 um².

Not checked
-----------

- The patched netlists were compared at synthesis (``1_synth.odb``), not after placement, scan stitching
  or routing. Run 12 shows that placement leaves the register names as synthesis gave them.
- No bench, gate simulation, equivalence or timing run has been made on a patched netlist.
- Both runs fail only on the pending row ``taconite_ddp:rtl``, which stays until a final database of the
  patched synthesis passes.
