Orangelotus-WGA interface
=========================

Orangelotus-WGA takes operand beats and configuration packets on a west valid/ready stream and returns,
for every pass, 96 result words and a trailer on an east valid/ready stream. Everything here is seen at
the pins of ``wga_top`` or at the pins of one ``wga_tile``, and is enough to verify either level from the
outside. There is one clock (``clk``) and one reset (``rst_n``), and all ports are synchronous to the
rising edge of ``clk``. Bit numbers count from 0 at the least significant bit.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south
     - the compute clock, 943 ps in ``func`` and 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``w_valid``
     - in
     - 1
     - west
     - a beat is offered
   * - ``w_type``
     - in
     - 1
     - west
     - 0 for an operand beat, 1 for a configuration packet
   * - ``w_data``
     - in
     - 1848
     - west
     - operand blocks or the register image
   * - ``w_ready``
     - out
     - 1
     - west
     - the beat is taken at this edge if ``w_valid`` is high (driven by a flop)
   * - ``e_valid``
     - out
     - 1
     - east
     - a result word is offered (driven by a flop)
   * - ``e_last``
     - out
     - 1
     - east
     - marks the trailer, the last word of a pass (driven by a flop)
   * - ``e_data``
     - out
     - 64
     - east
     - result word or trailer (driven by flops)
   * - ``e_ready``
     - in
     - 1
     - east
     - the receiver takes the word at this edge if ``e_valid`` is high
   * - ``st_busy``
     - out
     - 1
     - north
     - a pass is in flight
   * - ``st_done``
     - out
     - 1
     - north
     - one-cycle pulse after each accepted trailer
   * - ``st_error``
     - out
     - 1
     - north
     - sticky error flag
   * - ``st_special``
     - out
     - 1
     - north
     - sticky flag, a NaN or an infinity was sent
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 24
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - south
     - scan chain outputs

Both streams follow the usual valid/ready rule. A word moves at a rising edge where valid and ready are
both high. Once valid is high, the sender holds valid and the data until the word moves. Ready may change
in any cycle and never waits for valid.

West beats
----------

An operand beat (``w_type`` = 0) carries seven blocks. Block ``k`` lies at ``w_data[264k+263:264k]``.
Blocks 0 to 2 are the E5M2 gradient blocks of tile rows 0 to 2, and blocks 3 to 6 the E4M3 activation
blocks of tile columns 0 to 3. Inside a block, element ``i`` lies at bits ``[8i+7:8i]`` and the E8M0
shared scale at bits ``[263:256]``. Tile (r, c), with index 4r + c, multiplies gradient block r with
activation block 3 + c.

A pass is ``PASS_LEN`` = n K-blocks, which is 16n operand beats. The ingress counts the accepted operand
beats of a pass, b = 0 to 16n - 1. Beat b belongs to accumulator j = b mod 16 and K-block b div 16. A
configuration packet does not count as a beat. Gaps in ``w_valid`` are allowed anywhere.

Configuration packets
---------------------

A configuration packet (``w_type`` = 1) writes the register image through a write mask.
``w_data[31:0]`` is the mask, one bit for each register address. The value for register ``a`` lies at
``w_data[32a+63:32a+32]``, and only its low bits, as wide as the register, are used. For example, a
``PASS_LEN`` value of 256 has its low 8 bits at 0 and is refused like 0. Bits above ``w_data[1055]`` are
not used. Registers whose mask bit is 0 keep their value. A set mask bit at an address with no register
(21 to 31) writes nothing and sets error flag 2.

Writes land in staged registers. A pass copies the staged values that it uses into its own descriptor when
its first beat is accepted, so a packet that arrives inside a pass applies to the next pass only. The three
strobe registers act when their mask bit is set and bit 0 of their value is 1.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - purpose
   * - 0 to 11
     - ``TILE_EN_k``
     - 1
     - 1
     - tile k takes part in the following passes. One register per tile lets the sequencer switch one tile
       without knowing the others, since there is no read path
   * - 12
     - ``PASS_LEN``
     - 8
     - 7
     - K-blocks per pass, 1 to 255. A write of 0 is refused, keeps the old value and sets error flag 1
   * - 13
     - ``SUB_ID``
     - 8
     - 0
     - sub-block id of the next pass, which also selects its amax history entry
   * - 14
     - ``SUB_STEP``
     - 8
     - 0
     - added to ``SUB_ID`` (mod 256) each time a pass takes it, with the values staged when that pass's
       first beat is accepted. A value of 0 holds ``SUB_ID``
   * - 15
     - ``SUB_FIRST``
     - 8
     - 0
     - start of the sweep range
   * - 16
     - ``SUB_LAST``
     - 8
     - 255
     - end of the sweep range. With ``SUB_STEP`` non-zero, a pass that takes ``SUB_ID`` = ``SUB_LAST``
       leaves ``SUB_FIRST`` for the next pass
   * - 17
     - ``NEXT_FMT``
     - 1
     - 0
     - element format of the next scale. 0 is E4M3 (emax 8), 1 is E5M2 (emax 15)
   * - 18
     - ``HIST_CLR``
     - strobe
     - 
     - clear every amax history entry, in pass order (below)
   * - 19
     - ``ERR_CLR``
     - strobe
     - 
     - clear the error flags and ``st_error``
   * - 20
     - ``SPECIAL_CLR``
     - strobe
     - 
     - clear ``st_special``

A sweep over sub-blocks needs no packet between passes. For example, with ``SUB_ID`` = 4, ``SUB_STEP`` = 1,
``SUB_FIRST`` = 4 and ``SUB_LAST`` = 6, consecutive passes take the ids 4, 5, 6, 4, 5 and so on. Only a
pass that takes ``SUB_LAST`` itself returns the sweep to ``SUB_FIRST``. A step that jumps over
``SUB_LAST`` carries on modulo 256, so with ``SUB_ID`` = 4, ``SUB_FIRST`` = 4, ``SUB_LAST`` = 5 and
``SUB_STEP`` = 2 the ids run 4, 6, 8 and so on.

``HIST_CLR`` is kept pending until the next pass whose first beat is accepted takes it into its descriptor.
That pass clears all 256 entries just before it reads its own entry, so older passes still in flight update
the history as it was, and the pass itself and all later ones start from empty entries. A ``HIST_CLR``
accepted with no pass in flight, and with no trailer accepted at that edge or the edge before it, clears
the entries at once, so no trailer reports it in bit 45. Any other ``HIST_CLR`` is kept pending. A
``HIST_CLR`` that clears at once leaves an earlier pending one pending.

East words
----------

A pass sends 97 words. The first 96 are results, in the order accumulator j = 0 to 15 and, for each j,
result memory m = 0 to 5. Word 6j + m is ``{result of tile 2m+1, result of tile 2m}``, tile 2m in bits
[31:0]. A tile that is disabled in the pass gives +0.0 (0x00000000). The 97th word, with ``e_last`` high,
is the trailer.

.. list-table:: Trailer
   :header-rows: 1

   * - bits
     - field
   * - [63:56]
     - sub-block id of the pass
   * - [55:48]
     - next E8M0 scale, from the sub-block's history after this pass
   * - [47]
     - an enabled tile's ``res_valid`` disagreed with a drain strobe in this pass
   * - [46]
     - a NaN or an infinity is among this pass's results of enabled tiles
   * - [45]
     - the pass took a pending ``HIST_CLR``, so the history was cleared before this pass updated it
   * - [44]
     - ``NEXT_FMT`` of the pass
   * - [43:32]
     - tile enable mask of the pass, bit k for tile k
   * - [31:0]
     - amax of the pass

Accumulator j of tile (r, c) holds the dot products of beats j, j + 16, j + 32 and so on, summed in FP32.
The feeder orders rows so that this is dW element (4r + j div 4, 4c + j mod 4) of the 12x16 sub-block.

The amax of a pass is the largest magnitude among the 16 results of every enabled tile, taken as the
largest of ``x & 0x7FFFFFFF`` compared as unsigned integers. It is 0 when no tile is enabled. Each
sub-block has a history entry of four FP32 amax values, newest in bits [31:0]. At the end of a pass, its
amax is shifted in at the bottom and the oldest value drops out. Passes update the history in pass order,
so a pass reads its entry as every older pass left it, even when they share a sub-block id. An entry never
written since reset or a clear reads as four zeros. h is the largest magnitude of the four values after
the update, and the next scale is

- 255 when h is a NaN or an infinity (h >= 0x7F800000),
- 127 when h is 0,
- otherwise the biased exponent of h less emax, clamped to 0 to 254. This is floor(log2(h)) - emax + 127.

Numerics
--------

The numerics follow the OCP Microscaling Formats (MX) specification, section 5. E4M3 has bias 7, no
infinity and S.1111.111 as NaN. E5M2 has bias 15 and IEEE infinities and NaNs. Both have subnormals, which
use the format's minimum exponent. The E8M0 scale X stands for 2^(X - 127), and X = 255 is NaN.

1. Product i has sign s_a XOR s_g, integer significand M_i = M_a x M_g (M_a has 4 bits and M_g 3 bits,
   with the hidden bit) and unbiased exponent E_i = e_a + e_g. Its value is M_i x 2^(E_i - 5).
2. E_max is the largest E_i among the products with M_i non-zero. Product i is placed with its bit 6 at
   window bit 39 when E_i = E_max and shifted right by d = E_max - E_i otherwise. Bits below window bit 0
   are dropped from the magnitude, and the result is negated when the sign is set:
   A_i = (-1)^s_i floor(M_i x 2^(33 - d)).
3. S is the sum of the A_i, exact in 46-bit two's complement.
4. The dot product is S x 2^(E_max - 38 + X_a + X_g - 254), rounded to FP32 to nearest, ties to even, with
   an unbounded exponent. A result of magnitude 2^128 or more after rounding is an infinity of its sign,
   and one of magnitude below 2^-126 after rounding is a zero of its sign. S = 0 gives +0.
5. A NaN element or NaN scale, an infinity times a zero, or infinities of both signs give NaN, which is
   always 0x7FC00000. Otherwise an E5M2 infinity gives an infinity of its product's sign.
6. The accumulation is an IEEE FP32 add, to nearest, ties to even, with zeros in place of subnormal inputs
   and results (a flushed result keeps its sign). A NaN input or an infinity plus its negation gives
   0x7FC00000. The beat of K-block 0 writes its dot product in place of adding it.

The reference model (``model/``) implements exactly these rules and is the only source of expected values.

Latency and throughput
----------------------

Edges are counted from the edge (0) that accepts the beat that completes a pass's accumulator 0, which is
beat 16(n - 1). With ``e_ready`` high and no older word waiting, the pass's first result word is on the
east pins after edge 16 and is sampled by the receiver at edge 17, so the latency is 17 cycles (18 with
``LANES`` = 16). It never exceeds 22 cycles while ``e_ready`` is high from that acceptance on, whatever the
pass length and whatever came before.

The design holds this bound by flow control. Beat 16(n - 1) of a pass is accepted no earlier than 26
edges (27 with ``LANES`` = 16) after the last beat of every older pass is accepted, and only when at most
20 older words are still unsent. When this holds, older words leave one per cycle ahead of the new pass's
first word.

With all tiles enabled and passes of n >= 7 K-blocks back to back, the west port accepts one operand
beat every cycle, which is 384 MACs per cycle. A pass lasts 16n >= 112 cycles and sends 97 words, so the
east port keeps up. At n <= 6 the east port cannot keep up, and the west port stalls. With ``LANES`` = 16
a beat takes two cycles, which gives 192 MACs per cycle, and a pass of 32n cycles lets the east port keep
up from n = 4.

Flow control at the west port
-----------------------------

``w_ready`` is a flop, so it is decided one cycle ahead, before the port knows whether the next word is an
operand beat or a configuration packet. Each condition below therefore holds back packets as well as
beats.

- ``w_ready`` is low during reset and stays low for the first cycles after it (below).
- It is low for the two cycles after an accepted configuration packet, so that the next beat sees the
  new staged registers in every decision, the gate enables of the ingress registers included.
- It is low while the next operand beat would start a pass and none of the four result slots is free. A
  slot is taken when the pass's first beat is accepted and freed when its trailer is accepted.
- It is low while the next operand beat would be beat 16(n - 1) and the latency rule above does not hold.
- With ``LANES`` = 16 it is low in the second cycle of every operand beat.

``w_ready`` is high in every other cycle, except that the slot and latency conditions can hold it low for
up to three cycles after they clear at the pins.

When requests meet
------------------

- A packet inside a pass changes only later passes, since each pass works from its own descriptor (tile
  mask, pass length, sub-block id, format and history clear).
- A packet accepted just before a pass's first beat applies to that pass. ``w_ready`` is low for the two
  cycles after the packet, so the pass sees it.
- ``HIST_CLR`` during a drain leaves the draining pass's history update alone and applies to the next pass.
  Two ``HIST_CLR`` writes before the next pass start act as one.
- A pass with no tile enabled still sends 96 words of +0.0 and a trailer with amax 0.
- ``ERR_CLR`` in the same cycle as a new error leaves the flag set, and this includes an error caused by
  the packet that carries the ``ERR_CLR``. A special trailer accepted after the edge that accepts
  ``SPECIAL_CLR`` leaves the flag set, and one accepted at that edge or earlier is cleared.
- A packet that writes ``SUB_ID`` while a sweep steps always wins, so the next pass takes the written
  value. A packet and a first beat are never accepted in the same cycle.
- Back-pressure on the east port stalls the west port at beat 16(n - 1) of the next pass, by the latency
  rule, once more than 20 older words wait. At most three passes are then in flight, so back-pressure alone
  never fills the fourth slot. No word is lost or repeated.

Status outputs
--------------

All four are driven by flops in the north band. The events behind them happen in the west and east
strips, about 450 um away, so each event passes a register where it happens and another beside the
status flops. The outputs therefore follow their events by three cycles.

.. list-table::
   :header-rows: 1

   * - output
     - high
   * - ``st_busy``
     - from the third cycle after a pass's first beat is accepted. It is low again from the third
       cycle after the trailer of the last pass in flight is accepted
   * - ``st_done``
     - for one cycle, the third after each accepted trailer
   * - ``st_error``
     - while any error flag is set. Flag 0 is set when an enabled tile's ``res_valid`` disagreed with a
       drain strobe, flag 1 by a refused ``PASS_LEN`` and flag 2 by a write to an address with no register
   * - ``st_special``
     - from the third cycle after a trailer with bit 46 set is accepted until the fourth cycle after a
       ``SPECIAL_CLR`` is accepted

A packet's own effects (error flags 1 and 2, ``ERR_CLR`` and ``SPECIAL_CLR``) show from the fourth cycle
after the packet is accepted.

Reset
-----

``rst_n`` is synchronous and active low. It must be held low for at least 8 rising edges of ``clk``, with
the clock running. The block has one clock and one reset, so a reset always covers all of it, the twelve
tiles included. Reset clears every slot, the beat count, the configuration registers (to the values
above), a pending ``HIST_CLR``, the error and special flags and the history (every entry then reads as
zeros). A pass that was in flight is lost, and words not yet sent are not sent. A beat that moves at the
first edge that samples ``rst_n`` low is lost in the same way. No word from before a reset is sent after
it.

``e_valid`` and ``w_ready`` are low from the first edge that samples ``rst_n`` low, and ``w_ready`` rises
no later than the fourth edge after the first edge that samples ``rst_n`` high. At the end of a reset of
the minimum length, ``e_last`` and the four status outputs are low too, and only ``e_data`` and
``scan_out`` hold no defined value. A beat may be offered at any time, also while ``rst_n`` is low, and it
moves once ``w_ready`` is high. Scan shift (``scan_en`` = 1) is only used with the functional state
discarded afterwards, so a reset must follow it before functional use.

Tile ports
----------

``wga_tile`` is one hardened block, placed twelve times. It has no flow control. A beat is presented for
one cycle with ``op_valid`` high, and beats are at least ``BEAT_CYCLES`` cycles apart (1 with ``LANES`` =
32, 2 with 16).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - south
     - clock and the top's registered reset, synchronous, active low
   * - ``op_valid``
     - in
     - 1
     - west
     - a beat is presented
   * - ``op_first``
     - in
     - 1
     - west
     - the beat belongs to K-block 0: write, do not add
   * - ``op_last``
     - in
     - 1
     - west
     - the beat belongs to the pass's last K-block: drain the accumulator after it
   * - ``op_acc``
     - in
     - 4
     - west
     - accumulator of the beat
   * - ``op_en``
     - in
     - 1
     - west
     - the tile is enabled in the beat's pass. A beat with ``op_en`` low is ignored
   * - ``op_grad``
     - in
     - 264
     - west
     - gradient block of the tile's row
   * - ``op_act``
     - in
     - 264
     - north
     - activation block of the tile's column
   * - ``res_valid``
     - out
     - 1
     - east
     - a drained accumulator is presented, for one cycle
   * - ``res_acc``
     - out
     - 4
     - east
     - its index
   * - ``res_data``
     - out
     - 32
     - east
     - its FP32 value
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - south
     - scan chains. Each ``scan_out`` leaves through a lockup latch

A beat presented in the cycle before edge t, with ``op_valid``, ``op_en`` and ``op_last`` high, gives
``res_valid`` high with its accumulator in the cycle after edge t + ``TILE_LATENCY`` (11 with ``LANES`` =
32, 12 with 16). The outputs come straight from flops. ``res_valid`` is low in every other cycle, and
``res_acc`` and ``res_data`` then hold no defined value.

The tile is reset by its ``rst_n`` input held low for at least 6 edges. Reset discards every beat inside
the tile, and ``res_valid`` is low from the sixth edge that samples ``rst_n`` low at the latest, so it is
low at the end of a reset of the minimum length. The tile takes beats from the first cycle after reset,
which is the cycle that ends at the first edge that samples ``rst_n`` high. A beat presented while
``rst_n`` is low is not taken. After reset the accumulators hold no defined value, so each one must be
written by a beat with ``op_first`` high before a beat adds to it.

Scan
----

Top chain i runs from ``scan_in[i]`` through tile chains 2(i mod 2) and 2(i mod 2) + 1 of tile i div 2,
and then through a share of the top's own flops, to ``scan_out[i]``. Scan flops have only an inverted
output, so a chain inverts wherever two flops meet. Until scan is inserted, ``scan_out`` is 0 in the RTL.

The block has two modes. In ``func``, ``scan_en`` is 0 and ``clk`` runs at 943 ps. In ``shift``,
``scan_en`` is 1 and ``clk`` runs at 10 ns. Every clock gate passes the clock while ``scan_en`` is 1, so
each chain shifts one flop per edge.
