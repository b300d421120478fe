Buchu-CMP specification
=======================

Buchu-CMP compresses 4,096-byte storage pages into the LZ77+Huffman format of
the Xpress Compression Algorithm ([MS-XCA], section 2.1). Eight identical
engines (``xpress_engine``) each take one whole page at a time. The top
(``xpress_top``) steers pages to free engines and returns the coded pages in
page order. Every page is coded as one independent block, so the format's
64 KB window is cut to the page and any page decodes by itself.

This document fixes every rule that decides the coded bytes, so that the
reference model (``model/xpress_model.py``) and the RTL produce the same
output bit for bit. It also fixes the engine's units, memories and their word
layouts, and the cycle budget. The ports, registers and resets are in
:doc:`interface`, the floorplan and clocks in :doc:`physical`.

Terms
-----

A page is the byte array ``B[0..4095]``. A position ``p`` is an index into it.
``hb(x)`` is the index of the highest set bit of ``x`` (``hb(1) = 0``,
``hb(4095) = 11``). A token is either a literal (one byte) or a match
(``length`` bytes copied from ``offset`` bytes back). Tokens are numbered in
page order from 0.

Engine operation
----------------

A page passes through four phases, one after the other, with no overlap
inside one engine.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles
   * - load
     - 256 link beats of 16 bytes, each written into both page copies. The
       hash buckets and both count memories are cleared in the same time.
     - 256
   * - match
     - positions 0 to 4095, one per cycle, without a stall. Tokens go to the
       histogram and the record writer.
     - at most 4,096 plus the pipeline depth (16); fewer when the page ends
       in a match
   * - build
     - partial histograms added, counts sorted, tree, lengths limited to 15,
       canonical codes, packed length table, exact coded size
     - 3,072 at most
   * - emit
     - 256-byte length table, then one token a cycle into the bit packer,
       written into page copy B and drained over the out link; or the raw
       page from copy A
     - at most 32 + tokens + 8 (raw: 2, the 256 beats then leave in drain)

An engine that has drained its output takes the next page. The longest
turnaround for a page of 2,048 tokens or fewer, from its first accepted input
beat to its last output beat, with its 256 link beats on consecutive cycles
(one ``s_axis`` beat every other cycle) and ``out_ready`` held high, is 9,600
cycles.
The build phase, counted from the cycle after the last token to the cycle in
which the code table is ready, takes at most 3,072 cycles.

Hash stage
----------

Each position ``p`` from 0 to 4093 has a 9-bit hash of its three-byte prefix:

.. code-block:: text

   h(p) = {B[p], 1'b0} ^ {1'b0, B[p+1]} ^ {B[p+2][4:0], B[p+2][7:4]}

The hash selects one of 512 buckets. A bucket holds up to ``CANDIDATES``
earlier positions, newest first, each with a valid bit. Buckets start empty
for every page.

Positions are handled in order. For position ``p`` the bucket ``h(p)`` is read
first, and its entries are the candidates of ``p`` (candidate 0 is the newest).
Then ``p`` is inserted: every entry moves one place older, the oldest is
dropped, and ``p`` becomes entry 0 with its valid bit set. So the candidates
of ``p`` always reflect the insertion of every position before ``p``, however
close. Positions 4094 and 4095 have no prefix: they are neither looked up nor
inserted, and have no candidates.

Match stage
-----------

Match length
  The length of candidate ``c`` at position ``p`` is the number of leading
  bytes with ``B[c+k] == B[p+k]``, counting ``k`` from 0, capped at
  ``min(258, 4096 - p)``. Candidates may overlap ``p`` (``c + k`` may reach
  ``p`` and beyond). A candidate that is not valid has length 0.

Refill slot
  At every position with ``p % 8 == 7`` the read slot of candidate 1 is given
  to the refill of the lookahead window, so candidate 1 has length 0 there.
  This holds at ``CANDIDATES`` 2 and 3; candidate 2 is not affected.

Best candidate
  The best candidate at ``p`` is the one with the greatest length. Of equal
  lengths the lower candidate index wins. The best length is ``L(p)``, and
  the match's offset is ``p - c``.

Selection
  Positions are visited from 0 upwards, and a position inside a committed
  match is skipped. At a visited position ``p``, with ``M`` matches committed
  so far:

  1. If ``M == 1024``, ``p`` is a literal.
  2. If ``L(p) >= 8``, the best match at ``p`` is committed.
  3. If ``3 <= L(p) <= 7``, position ``p + 1`` is examined. If
     ``L(p+1) > L(p)``, ``p`` is a literal, and the best match at ``p + 1`` is
     committed, whatever its length. Otherwise the best match at ``p`` is
     committed. (``L(4096)`` is 0.)
  4. Otherwise ``p`` is a literal.

  A committed match of length ``n`` at ``p`` covers positions ``p`` to
  ``p + n - 1``. The next visited position is ``p + n``.

The cap at 1,024 matches means that every position after the 1,024th match is
a literal token carrying its byte. Every match of length 8 or more is
committed at once, without the lazy step, so at most one extension is open at
a time.

Token symbols
-------------

A literal of byte ``b`` has symbol ``b``. A match of ``length`` and ``offset``
has symbol ``256 + 16 * hb(offset) + min(length - 3, 15)``. A match with
``length - 3 >= 15`` also has one escape byte of value ``length - 18``
(0 to 240, since ``length`` is at most 258). The end of block is symbol 256,
sent once after the last token. With offsets below 4,096 at most 448 symbols
can occur in a page: the 256 literals and 12 offset classes of 16 length
classes each (symbol 256 is shared by the end of block and the shortest match
at offset 1).

Histogram
---------

``count[s]`` is the number of tokens with symbol ``s``, plus one for symbol
256 (the end of block). Counts add up to the number of tokens plus one, so at
most 4,097, and fit 13 bits. Two further sums are kept for the size:
``X``, the sum of ``hb(offset)`` over all matches, and ``E``, the number of
matches with an escape byte.

Code lengths
------------

Sort
  The used symbols (``count[s] > 0``) are listed in ascending order of
  ``(count, symbol)``. Call this list ``S[0..n-1]``; ``n`` is at least 2,
  because the first position of a page is always a literal and the end of
  block is always counted.

Tree
  The depths come from the in-place minimum-redundancy algorithm of Moffat
  and Katajainen, run on ``A[i] = count[S[i]]``:

  .. code-block:: text

     # first pass: internal node weights and parent links
     A[0] = A[0] + A[1]; root = 0; leaf = 2
     for next in 1 .. n-2:
         if leaf >= n or A[root] < A[leaf]:
             A[next] = A[root]; A[root] = next; root += 1
         else:
             A[next] = A[leaf]; leaf += 1
         if leaf >= n or (root < next and A[root] < A[leaf]):
             A[next] += A[root]; A[root] = next; root += 1
         else:
             A[next] += A[leaf]; leaf += 1
     # second pass: depths of internal nodes
     A[n-2] = 0
     for next in n-3 down to 0:
         A[next] = A[A[next]] + 1
     # third pass: leaf depths
     available = 1; used = 0; depth = 0; root = n-2; next = n-1
     while available > 0:
         while root >= 0 and A[root] == depth:
             used += 1; root -= 1
         while available > used:
             A[next] = depth; next -= 1; available -= 1
         available = 2 * used; depth += 1; used = 0

  On equal weights a leaf is taken before an internal node. After the third
  pass ``A[i]`` is the depth of ``S[i]``, and the depths never increase
  along the list. A code of depth ``d`` needs a total weight of at least the
  ``(d+2)``-th Fibonacci number, and the total is at most 4,097 (below
  4,181, the 19th), so no depth exceeds 16. The limit below starts at 18 to
  keep a margin.

Length limit
  ``bits[d]`` is the number of symbols of depth ``d``. Depths over 15 are
  removed with the adjustment of ITU-T T.81, Annex K.3 (procedure
  Adjust_BITS), without its reserved code point:

  .. code-block:: text

     for i in 18 down to 16:
         while bits[i] > 0:
             j = i - 2
             while bits[j] == 0: j -= 1
             bits[i] -= 2; bits[i-1] += 1
             bits[j+1] += 2; bits[j] -= 1

Assignment
  The lengths are dealt out along ``S`` from the least frequent end:
  ``S[0]`` onwards get length 15 for ``bits[15]`` symbols, then length 14 for
  ``bits[14]`` symbols, and so on down to length 1. Without limiting, this
  gives every symbol its depth. Unused symbols have length 0.

Canonical codes
  Codes are assigned in order of ascending ``(length, symbol)``, as the
  decoding table of [MS-XCA], section 2.2.3, expects: the first code of
  length 1 is 0, ``first[l] = (first[l-1] + bits[l-1]) << 1``, and the symbols
  of one length take consecutive codes in ascending symbol order. A code of
  length ``l`` is sent most significant bit first.

Coded page
----------

A coded page is the 256-byte length table followed by the bit stream.
Byte ``k`` of the table holds the length of symbol ``2k`` in bits [3:0] and of
symbol ``2k+1`` in bits [7:4].

The bit stream is the tokens' bits in token order, then the end-of-block
code. A literal sends its code. A match sends its symbol's code, then its
escape byte if it has one, then ``hb(offset)`` bits of
``offset - 2**hb(offset)``, most significant first. Bits are cut into 16-bit
words, word ``k`` holding stream bits ``16k`` to ``16k + 15`` with the first
of them in bit 15, and each word is stored little-endian. Escape bytes sit
among the words where the decoder of [MS-XCA], section 2.2.4, reads them:

- Slots for words 0 and 1 are reserved at bytes 256 to 259, and the write
  position is 260.
- When the first bit of word ``k`` (``k >= 1``) enters the stream, a slot for
  word ``k + 1`` is reserved at the write position, which moves on by 2.
- An escape byte is stored at the write position, which moves on by 1. It
  follows the bits of its match symbol and precedes the offset bits.
- After the end-of-block code, every reserved word is stored, padded with
  zero bits.

With ``T`` stream bits in all, the coded size is

.. code-block:: text

   T    = sum over s of count[s] * length[s]  +  X
   size = 256 + 2 * (ceil(T / 16) + 1) + E

The size is known at the end of the build phase, before any byte is emitted.

Raw pages
---------

A page whose size would exceed 4,096 bytes, or any page while the force-raw
control is set (sampled at the page's first beat), is sent raw: the 4,096
input bytes unchanged, with the raw flag set and a length of 4,096. A page of
exactly 4,096 coded bytes is sent coded.

Output framing
--------------

The engine sends the page's bytes on the out link, 16 bytes a beat, byte
``i`` in beat ``i / 16`` at ``out_data[8*(i%16) +: 8]``. ``out_keep`` is all
ones except on the last beat, where it marks the valid bytes from bit 0 up.
``out_user`` holds the byte count in bits [12:0] and the raw flag in bit 15 on
every beat of the page; bits [14:13] are 0.

Engine units
------------

The engine has six units. Every SRAM output is registered next to its macro,
so read data returns two cycles after the request: a request presented in
cycle ``t`` gives its data in cycle ``t + 2``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - link input
     - ``xpress_link_in``
     - takes 256 link beats and writes each into copy A and copy B
   * - hash stage
     - ``xpress_hash``
     - computes ``h(p)``, reads and writes buckets, forwards updates in
       flight
   * - match stage
     - ``xpress_match``
     - lookahead window, candidate compares, extension, lazy selection,
       the 1,024-match cap
   * - histogram and record writer
     - ``xpress_histogram``
     - counts symbols in the two count memories, sums ``X`` and ``E``,
       writes match records in pairs
   * - code builder
     - ``xpress_code_builder``
     - sort, tree, limit, assignment, canonical codes, packed table, size
   * - encoder
     - ``xpress_encoder``
     - table, bit packer into copy B, out link drain, raw path
   * - control
     - ``xpress_engine_ctrl``
     - phase sequencing, status, configuration sampling

Memories and word layouts
-------------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Wrapper
     - Use and layout
   * - ``u_page_a0``, ``u_page_a1``
     - ``xpress_sram_256x64``
     - copy A. Page word ``w`` (bytes ``8w`` to ``8w+7``, byte ``8w`` in
       bits [7:0]) is at address ``w >> 1`` of ``a0`` for even ``w``, of
       ``a1`` for odd ``w``.
   * - ``u_page_b0``, ``u_page_b1``
     - ``xpress_sram_256x64``
     - copy B, same layout. During emit it holds the coded page in the same
       layout.
   * - ``u_bucket_0``, ``u_bucket_1``
     - ``xpress_sram_128x64_2p``
     - bucket ``b`` is in ``u_bucket_<b[8]>`` at address ``b[7:1]``, bits
       [31:0] for even ``b`` and [63:32] for odd ``b``. Within the 32 bits:
       [11:0] position of entry 0, [12] its valid bit, [27:16] position of
       entry 1, [28] its valid bit, other bits 0.
   * - ``u_record_0``, ``u_record_1``
     - ``xpress_sram_256x64``
     - record ``r`` is in word ``r >> 1``, which lies in ``u_record_<w[8]>``
       at address ``w[7:0]``; bits [31:0] for even ``r``, [63:32] for odd.
       A record is [11:0] offset, [19:12] length minus 3, [31:20] the number
       of literals between the previous match (or the page start) and this
       one.
   * - ``u_count_0``, ``u_count_1``
     - ``xpress_sram_256x32``
     - during match, ``u_count_<k%2>`` holds the partial histogram of tokens
       with even or odd index ``k``: symbol ``s`` at address ``s >> 1``, bits
       [15:0] for even ``s`` and [31:16] for odd ``s``. After build,
       ``u_count_<s%2>`` holds symbol ``s`` at address ``s >> 1``: [14:0] its
       code, right-aligned, and [19:16] its length; 0 if unused.
   * - ``u_work_0``, ``u_work_1``
     - ``xpress_sram_256x32``
     - sort and tree workspace during build. After build, table bytes
       ``8i`` to ``8i+3`` are in ``u_work_0`` at address ``i`` and bytes
       ``8i+4`` to ``8i+7`` in ``u_work_1`` at address ``i``
       (``i`` from 0 to 31, first byte in bits [7:0]).

At ``CANDIDATES = 3`` a copy C (``u_page_c0``, ``u_page_c1``) serves candidate
2, and a second pair of two-port macros (``u_bucket_2``, ``u_bucket_3``) holds
entry 2 of each bucket at the same address and half: [11:0] position, [12]
valid. At ``CANDIDATES = 1`` only entry 0 is used. Copies A and B exist at
every value, since copy B also feeds extension and holds the coded output.

Unit interfaces
---------------

The units meet at the engine level (``xpress_engine``), which owns the
macros and multiplexes their ports by phase. Each macro port on a unit is
named after the memory (``page_a0_``, ``count_1_`` and so on) with the
suffixes ``ce``, ``we``, ``addr``, ``wdata``, ``rdata``, and for the two-port
buckets ``rd_en``, ``rd_addr``, ``rdata``, ``wr_en``, ``wr_addr``, ``wdata``,
``wmask``.

Token bus (match stage to histogram), one token a cycle at most:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tok_valid``
     - 1
     - a token is present
   * - ``tok_match``
     - 1
     - 1 for a match, 0 for a literal
   * - ``tok_literal``
     - 8
     - the literal's byte
   * - ``tok_offset``
     - 12
     - the match's offset
   * - ``tok_length``
     - 9
     - the match's length, 3 to 258

The match stage raises ``match_done`` for one cycle after its last token, and
``match_overflow`` stays high from the 1,024th commit to the next page.
The histogram raises ``hist_done`` once its last write-back and any odd last
record are written, and gives ``extra_bits`` (``X``, 15 bits),
``escape_count`` (``E``, 11 bits) and ``record_count`` (11 bits). The code
builder starts on ``build_start``, raises ``build_done`` for one cycle when
the code table is ready, and gives ``coded_size`` (13 bits, 4,096 when raw)
and ``raw``. The encoder starts on ``emit_start`` and raises ``emit_done``
when the last out beat has been taken.

Cycle budget
------------

The code builder orders the used symbols with stable 64-bin counting passes:
counts below 64 by their value, and the at most 64 counts of 64 or more by
their low six bits and then by the bits above. The order is the same
ascending ``(count, symbol)``. The tree's first pass is run as written; the
depth counts come from a walk over the internal nodes level by level instead
of the second and third passes, which gives the same ``bits[]``. Lengths and
codes are assigned in symbol order from the counting bins, so no separate
step puts them back into symbol order.

.. list-table::
   :header-rows: 1

   * - Page
     - Build cycles (measured)
   * - 448 symbols, 30 of them with counts of 64 or more (builder unit bench)
     - 2,424
   * - all 448 symbols, each used once (engine bench, FIGURE ``build_cycles``)
     - 2,212

The longest build seen is 2,424 of 3,072 cycles. Load, match, build and emit
add up to at most about 256 + 4,109 + 2,424 + 2,088 = 8,877 cycles for a page
of 2,048 tokens, against 9,600; the engine bench measured 8,060 on its
longest page (FIGURE ``page_cycles``).

Clocking and reset
------------------

The engine runs on ``clk`` alone. Every register has a synchronous reset or
none; the kit's list has no flops with an asynchronous set or reset. The
engine's ``rst_n`` is already synchronized by the top. Registers behind a
clock gate see their reset because the gate's enable is ORed with the reset.

Unit ports
----------

Every unit has ``clk`` and ``rst_n``. Memory ports follow the naming above;
widths follow the memory (address 8 bits and data 64 bits for the page and
record memories, 8 and 32 for count and work memories, 7 and 64 for the
buckets). A unit drives ``ce`` and ``we`` low when it does not own the memory,
and the engine ORs the requests of the units by phase.

.. list-table::
   :header-rows: 1

   * - Module
     - Control
     - Data
     - Memories
   * - ``xpress_link_in``
     - ``load_start`` in, ``load_done`` out
     - ``in_data``, ``in_last``, ``in_valid``, ``in_ready``
     - writes ``page_a0/a1/b0/b1``
   * - ``xpress_match`` (contains ``xpress_hash``; parameter ``CANDIDATES``)
     - ``match_start`` in, ``match_done`` and ``match_overflow`` out
     - token bus out
     - reads ``page_a0/a1/b0/b1`` (and ``page_c0/c1``), reads and writes
       ``bucket_0/1`` (and ``bucket_2/3``)
   * - ``xpress_histogram``
     - ``clear_start`` in (during load), ``match_done`` in, ``hist_done`` out
     - token bus in; ``extra_bits[14:0]``, ``escape_count[10:0]``,
       ``record_count[10:0]`` out
     - reads and writes ``count_0/1``, writes ``record_0/1``
   * - ``xpress_code_builder``
     - ``build_start``, ``force_raw`` in; ``build_done`` out
     - ``extra_bits``, ``escape_count`` in; ``coded_size[12:0]``, ``raw``
       out
     - reads and writes ``count_0/1`` and ``work_0/1``
   * - ``xpress_encoder``
     - ``emit_start`` in; ``emit_done`` and ``drain`` out
     - ``raw``, ``coded_size``, ``record_count`` in; ``out_`` link
     - reads ``page_a0/a1``, ``record_0/1``, ``count_0/1``, ``work_0/1``;
       reads and writes ``page_b0/b1``
   * - ``xpress_engine_ctrl``
     - all of the above, ``cfg_force_raw`` in
     - ``stat_`` outputs
     - none

The bucket memories are cleared by ``xpress_match`` during the load (it
receives ``load_start`` too, and writes zero words through the write ports),
and the count memories by ``xpress_histogram`` (on ``clear_start``). Both
clears finish within the 256 load cycles.
