Interface
=========

The compressor top (``xpress_top``) takes 4 KB pages on a 256-bit AXI4-Stream
input, codes each in one of eight engines, and returns the coded pages in the
order they arrived on a 256-bit AXI4-Stream output. Configuration and status
use AXI4-Lite on a second clock. Every port is on the west edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 1.1 GHz (0.909 ns); 100 MHz in scan shift
   * - ``ctl_clk``
     - in
     - AXI4-Lite clock, 550 MHz, synchronous to ``clk`` with rising edges
       aligned; 100 MHz in scan shift
   * - ``rst_n``
     - in
     - reset of the ``clk`` domain, active low, asynchronous at the pin
   * - ``ctl_rst_n``
     - in
     - reset of the ``ctl_clk`` domain, active low, asynchronous at the pin

Each reset is synchronized inside by a two-flop synchronizer on its own clock,
so it takes effect two edges after the pin falls and ends two edges after the
pin rises. Hold a reset for at least four cycles of its clock.

Page input
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``s_axis_tdata``
     - 256
     - in
     - 32 page bytes, byte ``i`` of the beat in bits ``[8i+7:8i]``
   * - ``s_axis_tvalid``
     - 1
     - in
     - beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - 1
     - in
     - last beat of a page (beat 128)

A page is 128 beats with ``s_axis_tlast`` on the last. Beats are accepted at
most every other cycle, since each is sent to the engine as two 16-byte link
beats. A new page starts only while ``CTRL.ENABLE`` is set, an engine is
free, and the ``clk`` domain is out of reset, and ``s_axis_tready`` is low
otherwise. Once a page has started, its beats are accepted to its end even if
``CTRL.ENABLE`` is cleared. The page goes to the lowest-numbered free engine.
``CTRL.FORCE_RAW`` is latched for the page at the ``clk`` edge that accepts
its first beat and is held on that engine's ``cfg_force_raw`` until the page
has been loaded, so the engine's slice depth never changes the outcome.

Misframed pages
  A beat with ``s_axis_tlast`` before beat 128 ends the page early: the engine
  receives zero bytes for the rest of the page, ``s_axis_tready`` stays low
  while they are sent, and ``FRAMING_ERRORS`` counts one. A page whose beat
  128 lacks ``s_axis_tlast`` ends at beat 128 all the same and counts one
  framing error, and every following beat up to and including the next beat
  with ``s_axis_tlast`` is accepted and discarded, every other cycle, whatever
  ``CTRL.ENABLE`` and the engines' state. ``STATUS[8]`` is set while beats are
  padded or discarded. The padded or cut page is coded and counted like any
  other page.

Coded output
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``m_axis_tdata``
     - 256
     - out
     - 32 coded bytes, byte ``i`` of the beat in bits ``[8i+7:8i]``
   * - ``m_axis_tkeep``
     - 32
     - out
     - valid bytes, all ones except on the last beat of a page
   * - ``m_axis_tuser``
     - 16
     - out
     - [12:0] coded length in bytes, [15] raw flag, [14:13] zero; the same on
       every beat of a page
   * - ``m_axis_tvalid``
     - 1
     - out
     - beat valid; once raised, held with its data until taken
   * - ``m_axis_tready``
     - 1
     - in
     - beat taken when high with ``m_axis_tvalid``
   * - ``m_axis_tlast``
     - 1
     - out
     - last beat of a coded page

Pages leave in the order in which their first beats were accepted. A coded
page of ``N`` bytes takes ``ceil(N/32)`` beats; on the last one
``m_axis_tkeep`` marks bytes 0 to ``(N-1) % 32``. A raw page is 128 full
beats with a length of 4,096 and the raw flag set. The output may be held off
by ``m_axis_tready`` for any time; the engines go on coding into their own
buffers, and input stops once all engines hold pages, so at most nine pages
are in flight: one in each engine and the end of one in the output stage.

AXI4-Lite
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - 12
     - in
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_arvalid``,
       ``s_axil_bready``, ``s_axil_rready``
     - 1
     - in
   * - ``s_axil_wdata``
     - 32
     - in
   * - ``s_axil_wstrb``
     - 4
     - in
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid``, ``s_axil_rvalid``
     - 1
     - out
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - 2
     - out
   * - ``s_axil_rdata``
     - 32
     - out

The port takes one write and one read at a time. A write needs both its
address and its data; they may come in either order or together. The write
takes effect at the ``ctl_clk`` edge after the one that completes the later
of the two handshakes, and ``s_axil_bvalid`` rises with it. A page whose
first beat is accepted at a later ``clk`` edge sees the new ``CTRL``, and a
page whose first beat is accepted at that same edge sees the old one. A read
is accepted at the edge of its address handshake, returns the registers as
they were just before that edge, and ``s_axil_rvalid`` rises after it. A read
and a write may be in progress together, so a read of ``CTRL`` accepted at the
edge at which a write to it takes effect returns the old value. Byte strobes apply to ``CTRL``, and a
write to any other register is ignored. An access to an address that is not
in the map below, including one that is not a multiple of 4, completes with
``SLVERR`` (2'b10) and reads as 0. Every other access completes with
``OKAY``. While ``ctl_rst_n`` is in effect every ready and valid output of the
port is low.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x58484331
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0
     - [0] ``ENABLE``: accept pages; [1] ``FORCE_RAW``: send every page raw,
       sampled at each page's first beat
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0
     - [7:0] engine ``e`` holds a page; [8] a page is in progress at the input
   * - 0x010
     - ``PAGES_IN``
     - RO
     - 0x0
     - pages whose first beat was accepted
   * - 0x014
     - ``PAGES_OUT``
     - RO
     - 0x0
     - pages whose last output beat was taken
   * - 0x018
     - ``RAW_PAGES``
     - RO
     - 0x0
     - pages that an engine decided to send raw
   * - 0x01C
     - ``RECORD_OVERFLOWS``
     - RO
     - 0x0
     - pages that reached 1,024 matches
   * - 0x020
     - ``FRAMING_ERRORS``
     - RO
     - 0x0
     - misframed pages

Other bits read as 0, and writes to them are ignored.

The five counters are 32 bits, wrap, and are kept on ``clk``, where the events
happen, and cleared by ``rst_n``. Events of several engines in one cycle are
added. ``RAW_PAGES`` counts every page that goes raw, forced or not. A read
returns the value the counter held just before the ``ctl_clk`` edge that
accepted the read address. An event is in the counters within eight ``clk``
cycles of its port handshake (the first input beat, the last output beat,
the beat that ends a misframed page: the early ``s_axis_tlast``, or beat 128)
or of the engine's status pulse, so a read that close to an event may return
either value. ``STATUS`` is read the same way.

Resets
------

``rst_n`` alone
  Every engine, the dispatch, the merge and the counters return to their
  reset state, and pages in flight are lost. ``s_axis_tready`` and
  ``m_axis_tvalid`` are low from the second ``clk`` edge after ``rst_n`` falls
  until the second edge after it rises. The AXI4-Lite port goes on working:
  the counters and ``STATUS`` read 0 while the reset is in effect, and
  ``CTRL`` keeps its value. A page may start in the first cycle after the
  reset ends.

``ctl_rst_n`` alone
  ``CTRL`` returns to 0 at the third ``ctl_clk`` edge after the pin falls,
  so a page whose first beat is accepted at that edge still sees the old
  value, and no new page starts after it; a page already started continues,
  and coded pages keep leaving on ``m_axis``. The AXI4-Lite port
  holds every ready and valid low while the reset is in effect, and a
  response that was pending is dropped. An access may start in the first
  cycle after the reset ends.

Engine ports
------------

The engine (``xpress_engine``) has its pins on the edge that faces the spine.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - clock and synchronized reset
   * - ``in_data``
     - 128
     - in
     - 16 page bytes, byte ``i`` in bits ``[8i+7:8i]``; shared by all engines
   * - ``in_last``
     - 1
     - in
     - last link beat of the page (beat 256); shared by all engines
   * - ``in_valid``
     - 1
     - in
     - beat for this engine
   * - ``in_ready``
     - 1
     - out
     - the engine can take a whole page, or is taking one
   * - ``out_data``
     - 128
     - out
     - 16 coded bytes
   * - ``out_keep``
     - 16
     - out
     - valid bytes, all ones but on the last beat
   * - ``out_user``
     - 16
     - out
     - length and raw flag, as ``m_axis_tuser``
   * - ``out_valid``, ``out_last``
     - 1
     - out
     - beat valid, last beat of the page
   * - ``out_ready``
     - 1
     - in
     - beat taken
   * - ``cfg_force_raw``
     - 1
     - in
     - sampled with the first beat of a page
   * - ``stat_busy``
     - 1
     - out
     - the engine holds a page, from its first beat to its last output beat
   * - ``stat_phase``
     - 3
     - out
     - 0 idle, 1 load, 2 match, 3 build, 4 emit, 5 drain (coding finished,
       output not yet taken)
   * - ``stat_page_done``
     - 1
     - out
     - one-cycle pulse in the cycle after the last output beat is taken
   * - ``stat_raw``
     - 1
     - out
     - one-cycle pulse when the page is found to go raw, in the first cycle
       with ``stat_phase`` 4
   * - ``stat_overflow``
     - 1
     - out
     - one-cycle pulse in the second cycle with ``stat_phase`` 3 when the
       page reached 1,024 matches
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - scan chains

The engine passes ``rst_n`` through one flop of its own before it reaches any
unit, so it enters and leaves reset one cycle after the pin, and ``in_ready``
rises in the second cycle after ``rst_n`` rises.

Link protocol. While ``in_ready`` is high the engine takes every beat on which
``in_valid`` is high, and it keeps ``in_ready`` high from the first beat of a
page through the beat with ``in_last``. It raises ``in_ready`` again in the
second cycle after the page's last output beat is taken, the cycle after
``stat_page_done``. The top starts a page only
on an engine whose ``in_ready`` it sees high and that it does not already
count as busy. On the out link a beat moves when ``out_valid`` and
``out_ready`` are both high; ``out_valid`` and the beat stay until taken.
The engine enters the drain phase (5) when its coded page is complete in
copy B, and goes on sending as ``out_ready`` allows. A raw page is in emit (4)
for two cycles and is sent from copy A in drain (5). With ``out_ready`` held
high the out link follows the encoder with no gap other than the encoder's.

``stat_phase`` changes from match (2) to build (3) in the cycle after the
last token leaves the match stage, and from build (3) to emit (4) in the
cycle after the code table is ready, so the number of cycles with
``stat_phase == 3`` is the build time.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - shift enable; 0 in functional mode
   * - ``scan_in``
     - 36
     - chain inputs: [31:0] engine ``e`` chain ``c`` at ``4e + c``; [34:32]
       the top's ``clk`` chains; [35] the top's ``ctl_clk`` chain
   * - ``scan_out``
     - 36
     - chain outputs, same numbering; in functional mode each shows its
       chain's last flop and carries no meaning

Scan ports are declared in the RTL so that the netlist and the RTL have the
same ports. ``scan_out`` is tied low in the RTL and driven by the chains after
stitching, so a netlist's ``scan_out`` differs from the RTL's in every mode
and is compared only in scan shift.
