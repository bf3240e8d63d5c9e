#########################################
Waterline-NBLDPC interface specification
#########################################

.. sectnum::
   :depth: 2

==========
Interfaces
==========

The decoder top ``nbldpc_top`` has two stream interfaces in two clock domains. The metric input is a
valid/ready stream on ``clk_core`` (7.35 ns), paced by the demodulator, which runs on ``clk_core``
divided by two. The decision output is a valid/ready stream on ``clk_framer`` (20 ns), which is
asynchronous to ``clk_core``. Each domain has its own active-low reset. The check-node slice
``nbldpc_slice`` has a command port for the check phase and a read and a write port for the variable
phase, all on ``clk_core``.

Every cycle of a clock ends at a rising edge. A signal that is high in cycle t is sampled high at the
edge that closes cycle t, and a transfer takes place at that edge.

===============
Top-level ports
===============

The ports of ``nbldpc_top`` are listed in the following table, in the order of the module header
and, for the north edge, of the pins from west to east. The scan ports are on the west edge.

================  =====  =====  ==============  =======================================================
Port              Dir    Width  Clock           Description
================  =====  =====  ==============  =======================================================
``in_data``       in     96     ``clk_core``    metric vector, or configuration packet
``in_config``     in     1      ``clk_core``    beat is a configuration packet
``in_phase``      in     1      ``clk_core``    high in cycles closed by a demodulator clock edge
``in_valid``      in     1      ``clk_core``    source offers a beat
``in_ready``      out    1      ``clk_core``    block can accept a beat
``clk_core``      in     1      \-              core clock, 136 MHz
``rst_core_n``    in     1      async           core reset, active low
``clk_framer``    in     1      \-              framer clock, 50 MHz
``rst_framer_n``  in     1      async           framer reset, active low
``out_data``      out    32     ``clk_framer``  status or data word
``out_status``    out    1      ``clk_framer``  word is a status word
``out_valid``     out    1      ``clk_framer``  block offers a word
``out_ready``     in     1      ``clk_framer``  receiver can accept a word
``scan_en``       in     1      shift           scan shift enable, 0 in functional mode
``scan_mode``     in     1      shift           scan test mode, 0 in functional mode
``scan_in``       in     30     shift           scan chain inputs
``scan_out``      out    30     shift           scan chain outputs
================  =====  =====  ==============  =======================================================

The assignment of the scan chains is given in the Decoder specification, section 10.

============
Metric input
============

Transfer
--------

The demodulator's active clock edge is every second rising edge of ``clk_core``. ``in_phase`` is high
in the core cycles closed by such an edge and low in the others, so it alternates every core cycle.
The source changes ``in_data``, ``in_config`` and ``in_valid`` only after a demodulator edge and
holds them for two core cycles.

A beat is transferred at a rising edge of ``clk_core`` when ``in_phase``, ``in_valid`` and
``in_ready`` are all high in the cycle that the edge closes. ``in_ready`` comes from a register that
changes only at edges closing an ``in_phase`` cycle, so it is constant over each demodulator cycle.
At any other edge nothing is transferred, whatever the other signals are.

``in_ready`` is low in the following cases:

* during a core reset and after ``rst_core_n`` rises, until at least the second and at most the sixth
  rising edge of ``clk_core``,
* when the four-beat staging could not hold another beat, which happens during the active cycles of
  a variable phase, in which the channel store is read in every cycle,
* when the channel store already holds a complete next frame that has not started to decode,
* when the next frame has one or two beats to go and the frame in decode has not yet released its
  buffer.

In the last case the last beat of a source at full rate, or the last two of a source with gaps,
wait until the frame in decode releases its buffer. No beat is lost.

Frames
------

A frame is 256 metric beats. Beat n (0 to 255) carries the channel metric vector of symbol n, with
the entry of symbol value a in ``in_data[6a+5:6a]``. An entry is a negative log-likelihood in units
of a quarter of log2, 0 to 63, and the vector need not be normalized. After beat 255, the next metric
beat is symbol 0 of the next frame. Every complete frame is decoded and sent once, in the order
received, unless a reset intervenes (sections 6 and 7). A frame that a configuration packet discards
is neither decoded nor numbered (section 3.3).

Configuration packet
--------------------

A beat with ``in_config`` high is a configuration packet. Its fields are given in the following table.

==================  =================================================  ===========
Bits                Field                                              Reset value
==================  =================================================  ===========
``in_data[3:0]``    iteration limit, 1 to 15, where 0 keeps the limit  10
``in_data[4]``      early stop enable                                  1
``in_data[95:5]``   reserved, ignored                                  \-
==================  =================================================  ===========

A packet with a limit of 0 still sets the early-stop enable from bit 4. The following rules apply.

* Every configuration packet is a frame boundary, and the next metric beat is symbol 0. A frame is
  partly received when at least one of its metric beats has been accepted after a configuration
  packet. The packet discards such a frame and sets the frame lost bit in the status word of the next
  frame (section 4.3). A packet that follows symbol 255 discards nothing.
* After a core reset, metric beats are accepted and dropped until the first configuration packet.
* A frame is decoded with the configuration in force when its symbol 0 is accepted. A later packet
  does not change a frame whose symbol 0 has been accepted, unless it discards that frame by arriving
  before its last beat.

=============
Output stream
=============

Transfer
--------

A word is transferred at a rising edge of ``clk_framer`` when ``out_valid`` and ``out_ready`` are
both high. ``out_valid``, ``out_data`` and ``out_status`` come from registers and hold their values
while ``out_valid`` is high and ``out_ready`` is low. ``out_valid`` can be low between the words of a
frame.

Frame format
------------

Frames are sent in the order in which they are decoded, each as 33 words. The word order is given in
the following table.

=======  ==============  ==============================
Word     ``out_status``  ``out_data``
=======  ==============  ==============================
0        1               status word
1 + w    0               data word w, for w = 0 to 31
=======  ==============  ==============================

Data word w holds the hard decisions of symbols 8w to 8w+7, with symbol 8w + n in bits
``[4n+3:4n]``. A frame that a framer reset cuts off is not completed. The next word with
``out_status`` high starts a frame, which can be the same frame sent again (section 7).

Status word
-----------

The fields of the status word are given in the following table.

=========  ===================  ==============================================================
Bits       Field                Value
=========  ===================  ==============================================================
[3:0]      iterations           iterations run, 1 to 15
[4]        syndrome zero        the syndrome was zero after the last variable phase
[5]        early stop enabled   early stop was enabled for this frame
[6]        stopped early        decoding ended by early stop before the iteration limit
[7]        frame lost           a configuration packet discarded a partly received frame ahead of
                                this frame
[15:8]     unsatisfied checks   nonzero syndrome registers after the last variable phase, 0 to 128
[31:16]    frame number         0 for the first frame decoded after a core reset, then +1 per
                                frame, wrapping after 65,535
=========  ===================  ==============================================================

The frame lost bit is 1 in the status word of the first frame whose symbol 0 is accepted after a
configuration packet has discarded a partly received frame (section 3.3), and 0 in every other status
word. A discarded frame takes no frame number, so the bit is the receiver's only sign of the loss. If
the frame that takes the bit is discarded in turn, the next frame takes it, and a run of discarded
frames gives a single 1. Metric beats dropped before the first configuration packet after a core reset
are not a frame, and a core reset clears a loss that no frame has taken yet. Bit 7 was reserved and 0
up to release 1.2.

===========
Slice ports
===========

Ports
-----

The ports of ``nbldpc_slice`` are listed in the following table, all on its north edge.

==============  =====  =====  ============  ========================================================
Port            Dir    Width  Clock         Description
==============  =====  =====  ============  ========================================================
``clk_core``    in     1      \-            core clock
``rst_core_n``  in     1      async         core reset, raw from the top pin, active low
``chk_valid``   in     1      ``clk_core``  check-phase command for one edge
``chk_addr``    in     7      ``clk_core``  edge address 4i + pos, 0 to 127
``chk_coef``    in     4      ``clk_core``  the edge's coefficient, nonzero
``chk_busy``    out    1      ``clk_core``  an edge of the check phase has not yet been written back
``rd_valid``    in     1      ``clk_core``  variable-phase read
``rd_addr``     in     7      ``clk_core``  edge address to read from bank 1
``rd_data``     out    96     ``clk_core``  check-to-variable message read
``wr_valid``    in     1      ``clk_core``  variable-phase write
``wr_addr``     in     7      ``clk_core``  edge address to write in bank 0
``wr_data``     in     96     ``clk_core``  variable-to-check message to write
``scan_en``     in     1      shift         scan shift enable
``scan_mode``   in     1      shift         scan test mode
``scan_in``     in     6      shift         scan chain inputs
``scan_out``    out    6      shift         scan chain outputs
==============  =====  =====  ============  ========================================================

The chk\_, rd\_ and wr\_ inputs are registered at the slice port and registered again on the top's
side. Clock, reset and scan ports pass straight through the top.

Timing
------

The latencies of the slice ports are given in the following table, for a request at the port in
cycle t.

===========================  ===================================================================
In cycle t                   Result
===========================  ===================================================================
``chk_valid``                bank 0 row ``chk_addr`` read at the edge closing cycle t+2, the
                             result written to bank 1 row 128 + ``chk_addr`` at the edge
                             closing cycle t+20
``chk_valid``                ``chk_busy`` high in cycles t+2 to t+20
``rd_valid``                 ``rd_data`` holds bank 1 row 128 + ``rd_addr`` in cycle t+4 only
``wr_valid``                 ``wr_data`` written to bank 0 row ``wr_addr``, readable by a
                             command from cycle t+4 on
===========================  ===================================================================

The four edges of a check are commanded in four consecutive cycles, at addresses 4i to 4i+3 in that
order, and there is at most one command per cycle. The check and variable phases never overlap at
the slice. Neither ``rd_valid`` nor ``wr_valid`` is high from the first command of a check phase
until ``chk_busy`` has fallen, and no command follows a write by less than 4 cycles. The slice asserts
these rules. ``rd_data`` is undefined in cycles that do not follow a read by exactly 4 cycles.

======
Resets
======

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own
domain. Each slice has its own synchronizer on the raw ``rst_core_n``. A reset must be held low for
at least 160 ns, which is 22 core cycles or 8 framer cycles. This covers the synchronizers of both
domains and the three-cycle response of the output unit to a falling request, so the core's view of
the handshake has settled before it leaves reset. A shorter reset has no specified outcome.

The effect of each reset is given in the following table.

===================  ================================================  ==============================
Reset                Clears                                            Keeps
===================  ================================================  ==============================
``rst_core_n``       input unit (partial frame, staged beats, next     hard-decision buffer and
alone                frame, configuration to its reset values,         status register, which are
                     pending frame loss), sequencer and the frame in   not reset, and the frame that
                     decode, slices, variable-node unit, syndrome,     the output unit has taken
                     req, frame number
``rst_framer_n``     output unit (ack, done, copy of req, output       the whole core domain,
alone                registers)                                        pending frame loss included
both                 all of the above                                  buffer contents only, with no
                                                                       frame pending
===================  ================================================  ==============================

No port accepts a transfer while the logic behind it is in reset. The ports behave as follows.

* ``in_ready`` is low during a core reset and until the synchronizer has released, as given in
  section 3.1. A beat offered in the first cycle after the reset ends waits for ``in_ready``. The
  first beats accepted are dropped until a configuration packet arrives.
* ``out_valid``, ``out_status`` and ``out_data`` are low during a framer reset. ``out_ready`` is
  ignored until ``out_valid`` is high again.
* A core reset does not stop a frame that the output unit has taken, and a framer reset does not stop
  decoding. Decoding stalls only at the start of a frame's second variable phase if the buffer is not
  released.
* The slice ignores its command, read and write ports while its synchronizer holds it in reset, and
  ``chk_busy`` is low. The top waits longer than the slices' synchronizers before its first command
  (Decoder specification, section 9).
* With ``scan_mode`` high the synchronizers are bypassed, so a reset follows its pin directly.

=================================
Output handshake and resets
=================================

The core hands each decoded frame to the output unit with the level signals req, ack and done
(Decoder specification, section 8.5). One frame passes through the steps below. The outcome of a
reset of the minimum length in each step is given in the following table. "Sent" means the status
word and all 32 data words.

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 22 18

   * - Step
     - State
     - Core reset alone
     - Framer reset alone
     - Both
   * - 1, idle
     - req, ack and done low
     - nothing to send
     - nothing to send
     - nothing to send
   * - 2, requested
     - req high, frame not yet taken
     - req falls, and the frame is either not sent or, if the output unit took it first, sent once
     - the frame is sent once after the reset
     - the frame is not sent
   * - 3, sending
     - ack high, part of the words sent
     - the frame is completed once
     - the frame is cut off, then sent again in full
     - the frame is cut off and not sent again
   * - 4, last word accepted
     - ack low, done high, req still high
     - the frame has been sent once
     - the frame is sent a second time, with the same status word, if the core has not yet taken
       done (less than one core period after the last word), and otherwise once
     - the frame has been sent once
   * - 5, request dropped
     - req low, done high
     - sent once
     - sent once
     - sent once
   * - 6, done dropped
     - req, ack and done low, core's copy of done still high
     - sent once
     - sent once
     - sent once

The duplicate of step 4 is a documented outcome. A receiver can discard it by its frame number,
which equals that of the frame before it, where no core reset came between the two frames. A frame
sent again after a framer reset, in step 3 or 4, carries the same status word, frame lost bit
included, because the status register is not reset. The core never writes the buffer or the status
register while the output unit may read them, because it writes only when req is low and its
synchronized copies of ack and done are both low.

================
Shared resources
================

The following table gives the outcome, or states that the order is free, wherever two requests can
meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Requests
     - Resource
     - Outcome
   * - staged beat write and variable-phase read
     - channel-store macro (single port)
     - The read goes first and the write waits for a cycle without a read. The staging holds four beats
       and ``in_ready`` falls before it can overflow. No beat is lost or reordered.
   * - input write and decoder read
     - channel-store rows
     - They use different buffers. The input unit never writes the buffer in decode.
   * - edge-store port A and port B
     - edge-store row
     - Never the same row, because the two ports use different banks in each phase. The edge-store
       wrapper asserts it.
   * - check command and variable-phase read or write
     - edge-store port A or port B
     - Never in the same cycle, because the phases do not overlap (section 5.2). The slice asserts it.
   * - variable-phase write and check-phase read
     - bank 0 row
     - The read comes at least 4 cycles after the write and returns the new message.
   * - check-phase write and variable-phase read
     - bank 1 row
     - The variable phase starts only after the check phase has drained, and the read returns the new
       message.
   * - core write and output read
     - hard-decision buffer and status register
     - Never at once, by the req, ack and done handshake (section 7).
   * - configuration packet and metric beats
     - configuration and symbol position
     - The packet is a frame boundary. A frame uses the configuration in force at its symbol 0. A
       packet after part of a frame discards it, which is reported in the next status word (section
       4.3).
   * - four syndrome updates
     - syndrome registers
     - Each update is to a check of a different slice, so no register takes two in one cycle.
   * - core reset and framer reset
     - output handshake
     - The order is free. The outcome in each step is given in section 7.
