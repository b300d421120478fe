Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. The specification that
followed was reviewed the same way, because it replaced one rule of the plan
(the match stage's refill rule) and added the interface's outcomes. Each
finding below was shown on a concrete case. The table gives the fix and the
test or run that covers it. No requirement was eased.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The in-order merge held each engine for its whole emit phase (about
       2,065 cycles for a 2,048-token page), so one page left every 2,065
       cycles, 1,984 B/kcycle against 3,364.
     - serious
     - The encoder writes the coded page into copy B, which the out link
       drains at 16 bytes a cycle. The merge holds an engine for about 260
       cycles a page.
     - top bench run ``workload`` (FIGURE ``bytes_per_kcycle``)
   * - R2
     - A count read at edge E returns at E+1, and its write lands at E+2
       when the same memory must read the next token, so "aba" lost a count.
     - serious
     - Tokens alternate between the two count memories. The updated word is
       held until its memory has a cycle without a read (three or four
       cycles after the read), and a read of the pending word takes the
       pending value.
     - engine set page with equal literals two tokens apart and neighbours
       in one count word, bit for bit against the model
   * - R3
     - Counters on ``ctl_clk`` sampled one-cycle ``clk`` pulses on every
       second edge only, so half of the events were lost.
     - serious
     - Counters kept on ``clk`` and read as synchronous data, with
       simultaneous events added.
     - top bench run ``counters``
   * - R4
     - A merge sort of 448 symbols took 1,344 cycles, and the build 3,230
       against 3,072.
     - serious
     - Stable 64-bin counting sort of counts below 64 and a merge sort of the
       at most 64 larger counts.
     - engine set page with all 448 symbols (FIGURE ``build_cycles``)
   * - R5
     - At three candidates the buckets need 19,968 bits against 16,384, and
       at one candidate extension had no second copy.
     - serious
     - At three, a copy C and a second pair of two-port macros. Copy B
       exists at every value.
     - first synthesis at 1, 2 and 3 candidates (runs record); match unit
       bench at 1 and 3
   * - R6
     - The 1,024-record cap sat in the histogram, which never received the
       bytes of a dropped match.
     - serious
     - The match stage stops committing after 1,024 matches and sends every
       later position as a literal.
     - engine set page with more than 1,024 matches
   * - R7
     - The table in 16 cycles needs 128 bits a cycle against 64 from the
       count memories.
     - serious
     - A packed copy of the lengths in the work memories, sent in 32 cycles.
     - FIGURE ``page_cycles`` on the engine set
   * - R8
     - Eight point-to-point input links put 2,352 wires across the west end
       of the array against about 2,446 tracks.
     - serious
     - One shared ``in_data`` bus with per-engine handshakes.
     - top global route at placement: no overflow, M6 9% used (runs record of the top placement)
   * - R9
     - The build had no step to put lengths back into symbol order.
     - serious
     - A 256-cycle scatter step in the budget.
     - same as R4
   * - m1
     - A register behind a clock gate that is closed during reset is never
       reset.
     - minor
     - The reset is ORed into the clock gate's enable.
     - four-state reset runs (``make reset-fourstate``), passed on the engine and top RTL and the final engine
   * - m2
     - Count memories were not cleared between pages.
     - minor
     - Cleared during the load.
     - engine bench run ``back_to_back``
   * - m3
     - A match could run past byte 4,095.
     - minor
     - Length capped at ``4096 - p``; prefixes past the end not inserted.
     - engine set all-zero page and page with a match ending on byte 4,095
   * - m4
     - A 258-byte extension holds all banks for 32 cycles while the window
       drains.
     - minor
     - 40-byte window, refill slot kept during extension.
     - engine set page with long runs followed by literals
   * - m5
     - Records written in pairs could lose an odd last record.
     - minor
     - Written at the end of the match phase.
     - engine set page with an odd number of matches
   * - m6
     - A 130 um engine puts the mirrored row's reserved tracks off the top's
       grid.
     - minor
     - Engine height a multiple of 8.64 um.
     - floorplan check script
   * - m7
     - Wide M6 straps block about 120 of the 677 reserved tracks.
     - minor
     - Narrow M6 supply wires on unreserved tracks only.
     - floorplan check script
   * - m8
     - At 53% the engine has about 110 um2 of spare area for about 900
       SRAM-input hold buffers.
     - minor
     - Outline set from the measured area at the first placement, with room
       at each SRAM pin edge.
     - utilization check at placement

Second plan review
------------------

A later review of the plan worked three more cases by hand. None of them
failed on the design as built, but each now has a directed test or a check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A page of zeros, served at once: the words at bytes 256 and 258 are
       filled only after 14 and 16 later escape bytes, so a write without a
       mask, or a drain that follows the write position, would send a
       stale line 16.
     - serious
     - None needed. The bit packer builds lines in flops and writes a line
       to copy B only once it lies below the oldest unfilled reserved word,
       and the drain reads written lines only.
     - engine bench run ``escapes`` with the first-beat-in-emit check;
       encoder unit bench's copy B read check
   * - P2
     - Each level is extracted with the other's M6 tracks empty, so no
       extraction has the capacitance between an engine's M6 wires and the
       top's links beside them.
     - minor
     - The engine's timing views are extracted with a grounded wire on every
       reserved track (2.8 ps of setup and 0.7 ps of hold at the engine).
       The top's extraction in the flow counts the abstract's M6
       obstructions as grounded neighbours. Sign-off's own top extraction
       leaves them out, so flat timing runs with both levels bounded.
     - ``make flat-timing`` (``FLAT_COUPLING=bound``)
   * - P3
     - A count write-back at a fixed two or three cycles after its read
       meets the next read of the same count memory, in a literal run or
       after a late match token, and a count is lost.
     - serious
     - None needed. The updated word waits for a cycle in which its memory
       is not read and is forwarded to the next read of that word.
     - histogram unit bench pages 14 to 19

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan's refill rule ("if the window would run dry, candidate 1 is
       skipped") made the coded bytes depend on pipeline timing, so a model
       and an RTL could differ legally.
     - serious
     - The refill takes candidate 1's slot at every position with
       ``p % 8 == 7``. Extension of two 8-byte candidates and the refill fit
       in the slots of the positions inside the match (3 reads against 5
       free slots at length 8, 97 against 255 at 258).
     - every engine page, bit for bit against the model
   * - S2
     - ``FORCE_RAW`` was sampled by the engine at its own first link beat, so
       a ``CTRL`` write two edges after a page's first beat gave a coded page
       on engine 0 and a raw one on engine 7, behind its slices.
     - serious
     - The top latches ``FORCE_RAW`` per page at the first beat and holds it
       on the engine's ``cfg_force_raw``. A ``CTRL`` write takes effect at
       the edge that accepts it.
     - engine bench run ``force_raw``; top bench run ``registers``
   * - S3
     - A read and a write of ``CTRL`` accepted at one edge had no stated
       result.
     - serious
     - The read returns the old value.
     - top bench run ``registers``
   * - S4
     - A counter read near an event could return either value with no bound
       stated.
     - minor
     - Events reach the counters within eight cycles; reads that close may
       return either value.
     - top bench run ``counters`` reads after traffic has ended
   * - S5
     - The discard after a missing ``tlast`` conflicted with the rule that
       ``s_axis_tready`` is low without a free engine.
     - minor
     - Discard ignores ``ENABLE`` and the engines, every other cycle, with
       ``STATUS[8]`` set.
     - top bench run ``misframe``
   * - S6
     - The engine choice, forced raw pages in ``RAW_PAGES`` and unaligned
       addresses were open.
     - minor
     - Lowest-numbered free engine; forced pages count; unaligned addresses
       give ``SLVERR``.
     - top bench runs ``counters`` and ``registers``
