Sodalite-CE interface
=====================

Sodalite-CE refines uplink channel estimates for one carrier of 16 receive antennas and two layers. It takes
received-grid tiles, soft symbols, prior estimates and configuration on one 1024-bit AXI4-Stream, and returns
smoothed taps with their error variances on a 128-bit AXI4-Stream. The arithmetic is also written out as
the reference model (``model/ce_arith.py``), which is bit-exact with the RTL frozen at commit cce260f.

A tile is 3 resource blocks (RB) by 14 symbols: 36 subcarriers (sc 0 to 35, sc = 12 rb + k) and 504 resource
elements (RE). RE n of a tile is symbol n / 36, subcarrier n mod 36.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1105.92 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - core reset, active low, sampled by a three-flop synchronizer
   * - ``rt_clk``
     - in
     - 1
     -
     - radio-timing clock, 122.88 MHz, asynchronous to ``core_clk``
   * - ``rt_rst_n``
     - in
     - 1
     - rt_clk
     - radio-timing reset, active low, sampled by a three-flop synchronizer
   * - ``rt_slot``
     - in
     - 1
     - rt_clk
     - slot strobe, high for one ``rt_clk`` cycle at each slot boundary
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - input beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 1024
     - core_clk
     - input beat, formats below
   * - ``s_axis_tuser``
     - in
     - 3
     - core_clk
     - [1:0] kind (0 grid, 1 soft, 2 prior, 3 configuration), [2] slot mark
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - output beat taken when high with ``m_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 128
     - core_clk
     - output beat, format below
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - last beat of a tile
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, opens every register clock gate
   * - ``scan_in``
     - in
     - 40
     -
     - scan chain inputs: [31:0] the partitions (8 each, partition p on [8p+7:8p]), [39:32] the top
   * - ``scan_out``
     - out
     - 40
     -
     - scan chain outputs, numbered as ``scan_in``; driven low until the chains are stitched

Both streams follow AXI4-Stream. A beat is transferred in a cycle where valid and ready are both high. Once
a valid is high it stays high, with the beat unchanged, until the beat is taken, on the input stream as on the
output stream. ``s_axis_tready`` may fall in any cycle. The block reads the beat that waits on the input
stream before it raises ``s_axis_tready`` at a tile boundary (see the slot rule below), so a source that
withdraws a beat breaks the slot rule.

Input beats
-----------

Every beat carries one kind of traffic, named by ``s_axis_tuser[1:0]``. A tile is 252 grid beats, 32 soft
beats and 42 prior beats. The beats of one kind come in the order given below, but the three kinds may be
interleaved in any way within a tile. Every beat of a tile must be sent before the first beat of the next
tile, because the block counts beats to find where a tile ends. A tile that is not complete holds its load
bank, so a stream that sends grid beats of tile k+1 before the soft beats of tile k waits for ever.
Configuration beats may come anywhere.

The first beat of a tile, of any kind, may carry the slot mark ``s_axis_tuser[2]``. It marks the first tile
of a slot. The mark is read only on the first beat of a tile.

Grid beat (kind 0). Beat j of a tile (0 to 251) carries symbol j / 18 and the subcarrier pair m = j mod 18,
that is subcarriers 2m and 2m+1. Antenna t (0 to 15) occupies bits [64t+63:64t]:

.. list-table::
   :header-rows: 1

   * - bits of the antenna word
     - field
   * - [15:0]
     - y I of subcarrier 2m, signed Q3.12
   * - [31:16]
     - y Q of subcarrier 2m
   * - [47:32]
     - y I of subcarrier 2m+1
   * - [63:48]
     - y Q of subcarrier 2m+1

Bits [256p+255:256p] go to partition p, which serves antennas 4p to 4p+3.

Soft beat (kind 1). Beat j (0 to 31) carries RE 16j to 16j+15 of the tile, RE 16j+i in bits [64i+63:64i].
The last beat carries RE 496 to 503 in its lower half, and its upper half is ignored.

.. list-table::
   :header-rows: 1

   * - bits of the RE word
     - field
   * - [7:0]
     - mean of layer 0, I, signed Q1.6
   * - [15:8]
     - mean of layer 0, Q
   * - [23:16]
     - mean of layer 1, I
   * - [31:24]
     - mean of layer 1, Q
   * - [47:32]
     - variance of layer 0, unsigned Q4.12
   * - [63:48]
     - variance of layer 1

Prior beat (kind 2). Each partition slice of 256 bits carries 8 priors of 32 bits: I in [15:0] and Q in
[31:16], both signed Q1.14. A partition has 336 priors a tile, one for each local antenna t (0 to 3), layer l,
RB r and symbol s. Priors are numbered e = 3 (8s + 4l + t) + r, and beat b carries e = 8b to 8b+7 in that
order, prior 8b+i in bits [32i+31:32i] of the slice. The RB cycles fastest so that a beat spreads over the
three prior SRAMs.

Configuration beat (kind 3).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - [15:0]
     - a, the AR coefficient
     - unsigned Q0.16
   * - [31:16]
     - sigma^2, the noise variance of one RE
     - uf16, raised to the least positive value when zero
   * - [47:32]
     - q, the process noise of the AR model
     - uf16
   * - [63:48]
     - P0, the error variance of the prior at symbol 0
     - uf16
   * - [72:64]
     - rb_base, the carrier RB index of the tile's RB 0
     - unsigned
   * - [1023:73]
     - ignored
     -

After reset the staged and the active configuration are all zero.

Configuration and the slot strobe
---------------------------------

A configuration beat is staged at once. A later configuration beat replaces the staged one. The staged
configuration becomes active when the first beat of a tile with the slot mark is accepted. A tile takes a
copy of the active configuration when its first beat is accepted, and its lanes, forward filter, smoother and
output tags all use that copy, whatever is staged or becomes active while it is in flight.

The slot strobe arrives on ``rt_slot`` in the ``rt_clk`` domain. The block widens it to a level one
``rt_clk`` cycle long, passes it to the core through a three-flop synchronizer and takes its rising edge as a
slot event. A slot event sets the slot flag. The first beat of a marked tile is accepted only while the slot
flag is set, and accepting it clears the flag. So every marked tile waits for a slot event that came after the
previous marked tile started, and a configuration change always lands on the marked tile that the user chose.
Unmarked tiles never wait, but the first beat of any tile, and a configuration beat between tiles, may be
accepted one or two cycles later than within a tile while the block reads whether it is marked. Slot events
while the flag is already set are merged.

Counting the first ``core_clk`` edge that captures the widened level as edge e0, the slot flag is set at edge
e0 + 3, and a marked first beat that waits for it is accepted at edge e0 + 5. An event whose edge e0 + 3 is
the edge that accepts a marked first beat sets the flag again, and an event one cycle earlier is merged into
the flag that the beat takes.

Output beats
------------

An output beat carries both layers of one antenna, RB and symbol.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - smoothed tap h_s of layer 0, I, signed Q1.14
   * - [31:16]
     - h_s of layer 0, Q
   * - [47:32]
     - error variance P_s of layer 0, uf16
   * - [63:48]
     - h_s of layer 1, I
   * - [79:64]
     - h_s of layer 1, Q
   * - [95:80]
     - P_s of layer 1
   * - [99:96]
     - symbol (0 to 13)
   * - [103:100]
     - antenna (0 to 15)
   * - [105:104]
     - RB in the tile (0 to 2)
   * - [114:106]
     - carrier RB index, rb_base + RB, modulo 512
   * - [119:115]
     - tile number modulo 32, counted from 0 after reset
   * - [127:120]
     - zero

A tile gives 672 beats in a fixed order: symbol from 13 down to 0, then partition 0 to 3, then RB 0 to 2,
then the partition's antenna 0 to 3. ``m_axis_tlast`` is high on beat 671. Tiles come out in the order they
went in.

Number formats and arithmetic
-----------------------------

Variances use two formats. uf16 is the stored format: exponent e in [15:10], fraction f in [9:0],
value (1 + f/1024) 2^(e-48), and e = 0 is zero. xf is the working format inside the engines: an 18-bit
mantissa M with its leading one at bit 17, and an exponent E, value (M / 2^17) 2^E, with M = 0 for zero. P
spans about 2^21 within one tile, from a fresh prior to a converged tap, so every stored P carries its own
exponent. The uf16 range is 2^-47 to 2^16.

.. list-table::
   :header-rows: 1

   * - operation
     - definition
   * - uf16 to xf
     - M = (1024 + f) << 7, E = e - 48
   * - xf to uf16
     - f = M[16:7], e = E + 48; zero or e below 1 gives e = 1, f = 0; e above 63 gives 0xFFFF
   * - fixed to xf
     - for an unsigned integer with F fraction bits: the leading one moved to bit 17 (truncating), E = position of
       the leading one - F
   * - multiply
     - M = (Ma Mb) >> 18 and E = Ea + Eb + 1 if the product reaches 2^35, else M = (Ma Mb) >> 17, E = Ea + Eb
   * - add (both non-negative)
     - the smaller exponent's mantissa shifted right by the difference (zero at 18 or more), summed, and shifted
       right by one with E + 1 if the sum reaches 2^18
   * - reciprocal
     - seed T = floor(2^25 / (129 + 2i)) with i = M[16:11]; r = (T (2^36 - M T)) >> 35; result (r, -E - 1) if r
       reaches 2^17, else (2r, -E - 2). A zero input is taken as 2^-47.
   * - scale by xf
     - floor(x M 2^-(17 - E + k)) for a signed integer x and a fixed k, with the shift held to 0 to 63
   * - scale by a
     - floor(a x / 2^16), a unsigned 17-bit Q16

Every right shift of a signed value rounds toward minus infinity, and every saturation is to the stated width.

Lane. A lane op takes the received sample y of one antenna and RE, the means x_l and x_o of the layer that is
estimated and of the other layer, and the prior h_o of the other layer for that antenna, RB and symbol:

* y' = y - (h_o x_o >> 8), complex, in Q12, 18 bits;
* c = y' conj(x_l), in Q18;
* acc(l) is the sum of c over the 12 subcarriers of the RB, 32 bits signed.

Normalizer. N(l, r, s) is the sum over the 12 subcarriers of RB r in symbol s of mean_I^2 + mean_Q^2 +
variance of layer l, unsigned Q12, 21 bits.

Forward filter. One step of a tap (antenna, layer, RB) at symbol s uses its measurement acc and N. At symbol 0
the state is the prior h_pr of symbol 0 and P0, with a = 1 (65536) and q = 0. At later symbols it is the
forward state h_f, P_f of symbol s-1, with the tile's a and q. With sigma^2 raised to at least its least
positive value:

* outside the loop: a^2, a^2 N, q N + sigma^2, sigma^2 a^2, sigma^2 q;
* P_p = a^2 P_f + q;
* D = (a^2 N) P_f + (q N + sigma^2), R = 1/D;
* P_f' = ((sigma^2 a^2) P_f + sigma^2 q) R;
* K = R P_p, or 0 when N = 0;
* h_pred = a h_f (scale by a), innovation = acc - (N h_pred >> 8);
* h_f' = sat16(h_pred + scale(innovation, K, k = 4)).

The step stores h_f', P_f' and P_p as uf16 for the symbol. Products are evaluated in the order written, from
the left.

Smoother. The smoother runs from symbol 13 down to 0. At symbol 13 h_s = h_f and P_s = P_f. Below it, with
P_p(s+1), h_s(s+1) and P_s(s+1) carried from the step before and the tile's a and q:

* R = 1/P_p(s+1), t = P_f R, G = a t (a as xf);
* P_s = q t + (G G) P_s(s+1);
* h_s = sat16(h_f + scale(h_s(s+1) - a h_f, G, k = 0)).

P_s is output and carried as uf16.

Partition ports
---------------

The partition ``ce_part`` serves antennas 4p to 4p+3 of its copy p; the copies are identical, and the top
adds the partition number to the output tags. Every partition port is registered in the top and again inside
the partition. The timing budgets at the partition pins are given in the plan, section Port and boundary
budgets.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock, and the core reset from the top's reset tree (active low, synchronous)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan; ``scan_out`` low until stitched
   * - ``wr_grid_en``, ``wr_grid_bank``, ``wr_grid_addr``, ``wr_grid_data``
     - in
     - 1, 1, 8, 256
     - grid write: one word into each antenna's SRAM of the bank
   * - ``wr_prior_en``, ``wr_prior_addr``, ``wr_prior_data``
     - in
     - 3, 24, 96
     - prior writes, one per RB SRAM r in bits [r] of the enable, [8r+7:8r] of the address, [32r+31:32r] of the data
   * - ``bc_tile_start``, ``bc_bank``, ``bc_cfg``
     - in
     - 1, 1, 78
     - a tile's lane phase starts, in bank ``bc_bank``, with its configuration copy: a [15:0], sigma^2 [31:16], q
       [47:32], P0 [63:48], rb_base [72:64], tile number [77:73]
   * - ``bc_prior_rd``, ``bc_prior_sram``, ``bc_prior_addr``
     - in
     - 1, 2, 8
     - prior read; the word at address 128 bank + 8s + 4l + t of prior SRAM r loads the next prior of layer l
       of the lane that serves antenna t (lane t mod ``LANES``)
   * - ``bc_grid_rd``, ``bc_grid_addr``, ``bc_group``
     - in
     - 1, 8, 1
     - grid read in bank ``bc_bank`` by every lane, for the next four lane cycles, from the SRAM of antenna
       lane + 2 ``bc_group``; ``bc_group`` is the group of the grid reads, changes after the last grid read of
       one window and no later than the first grid read of the next, and is always 0 at ``LANES`` = 4
   * - ``bc_valid``, ``bc_layer``, ``bc_odd``, ``bc_first``, ``bc_last``, ``bc_rb``, ``bc_sym``
     - in
     - 1, 1, 1, 1, 1, 2, 4
     - lane cycle: layer, which subcarrier of the grid word, first and last cycle of the RB window, RB, symbol
   * - ``bc_mean``
     - in
     - 32
     - means of the RE: layer 0 I, Q, layer 1 I, Q, 8 bits each from bit 0
   * - ``bc_norm_valid``, ``bc_norm0``, ``bc_norm1``
     - in
     - 1, 21, 21
     - N of both layers for the RB window, with ``bc_last``
   * - ``tap_valid``, ``tap_data``, ``tap_last``
     - out
     - 1, 128, 1
     - output beat with antenna bits [103:102] zero; last beat of the partition's tile
   * - ``tap_credit``
     - in
     - 1
     - one beat of space freed in the top; the partition starts with 16 credits after reset

Grid SRAM addresses are the grid beat number j, and each antenna has one SRAM in each bank. Prior SRAM r holds
both banks, 112 words each, at address 128 bank + 8s + 4l + t. The soft SRAMs are in the top: RE n of a tile
lies in SRAM n mod 2 of the bank, at address n / 2.

Lane phase
----------

The partition has ``LANES`` estimation lanes and ``LANES``/2 Kalman engines. ``LANES`` is 2, chosen from
the first synthesis (the plan gives the counts), and 4 is the other legal value. At ``LANES`` = 2, lane a serves
local antenna a in antenna group 0 and antenna a+2 in group 1. At ``LANES`` = 4 there is one group and lane a
serves antenna a.

A tile's lane phase is 2 ``LANES`` prior reads for the first RB window, then 504 x 2 x 4 / ``LANES`` lane
cycles without a gap (2016 at ``LANES`` = 2): symbol 0 to 13, antenna group, RB 0 to 2, subcarrier 0 to 11,
layer 0 then 1. An RB window is the 24 lane cycles of one symbol, group and RB. Every partition sees the same
lane cycle at the same clock edge. The grid word of subcarriers 2m and 2m+1 is read two cycles before the
lane cycle of subcarrier 2m, layer 0, from the SRAM of the antenna that each lane serves in that group.
During each RB window the top reads the 2 ``LANES`` priors of the next window in the window's first cycles,
in the order l, then lane. A lane's prior registers are double buffered and switch at ``bc_first``. The
normalizer N(l, r, s) is the same for both groups and is sent with every window.

When an RB window closes, each lane's two sums go to its engine together with the two priors and N. Engine e
serves lanes 2e and 2e+1, which is 12 taps a group, so at ``LANES`` = 2 the one engine serves 24 taps in two
rounds. An engine starts its four steps of the window in four consecutive cycles, and at ``LANES`` = 4 engine
1 starts four cycles after engine 0, so the state writes of a window reach state SRAM r in 2 ``LANES``
consecutive cycles.

A tile's lane phase starts only when its grid, soft and prior banks are full and its state bank is free,
which is when every output beat of the tile that used that bank two tiles earlier has been accepted by the
output merge.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - grid SRAM
     - parser write, lane read
     - never the same SRAM: the parser writes the load bank, the lanes read the lane bank, and a tile loads into a
       bank only once the lane phase that read it has ended
   * - soft SRAM
     - parser write, broadcast read
     - never the same SRAM in one cycle: the parser writes the load bank and the broadcast reads the lane bank.
       Both requests are registered beside the SRAMs. A soft write reaches its SRAM two cycles after the
       parser issues it, and the tile sequencer sees a bank full two cycles after its last write is issued,
       so the first read of a tile's soft symbols comes at least three cycles after its last soft write
   * - prior SRAM r
     - parser write, broadcast read
     - the top sends a write to SRAM r only in a cycle with no read of SRAM r, and both reach the SRAM with the
       same latency; a deferred write lengthens that beat's writes
   * - state SRAM r
     - forward writes, smoother reads
     - writes come in windows of 2 ``LANES`` consecutive cycles, whose start is known 16 cycles ahead; a smoother read is
       issued only where it ends before the next window, and freely while no tile is in its lane or forward phase
   * - output link
     - four partitions' beats
     - fixed rotation by symbol and partition; each partition holds back by credit

Flow control
------------

The block takes up to three beats ahead of its SRAM writes. A beat's writes take a cycle for a grid or
configuration beat, 8 cycles for a soft beat (4 for the last soft beat of a tile) and at least 3 for a prior
beat, and a tile's first beat waits until its load bank is free and then one cycle to claim it.
``s_axis_tready`` is low while three beats are held, while a marked tile waits for its slot event, and while
any level of the reset tree is asserted. Nothing else holds it low, apart from the one or two cycles at a tile
boundary given in section Configuration and the slot strobe.

The lane phase never stalls inside a tile. Output back-pressure only delays the start of later tiles. While
``m_axis_tready`` is held high, the first output beat of a tile is valid at most 67 cycles after the last lane
cycle of its lane phase at ``LANES`` = 2, and at most 71 cycles at ``LANES`` = 4. With input offered in every
cycle and ``m_axis_tready`` high, the mean tile interval at the output must be at most 2117 cycles, 5% over the
lane phase of 2016 cycles at ``LANES`` = 2, and 1058 cycles at ``LANES`` = 4, 5% over 1008.

Resets
------

Both resets are synchronous inside the block and sampled by three-flop synchronizers, so the clocks must run
during reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n`` alone
     - 24 ``core_clk`` cycles
     - clears all core state: banks, tile counters, configurations, slot flag, partitions and the output merge.
       Every beat accepted and not yet output is lost. SRAM contents are kept but never read before they are
       rewritten.
   * - ``rt_rst_n`` alone
     - 4 ``rt_clk`` cycles
     - clears the strobe register in the ``rt_clk`` domain; makes no slot event
   * - both
     - 4 ``rt_clk`` cycles and 24 ``core_clk`` cycles, overlapping
     - as both alone

Counting the first ``core_clk`` edge that samples ``core_rst_n`` low as edge 0, transfers can still take place
at edges 0 to 3, and input beats taken then are discarded with the rest of the state. From edge 4
``s_axis_tready`` and ``m_axis_tvalid`` are low, and they stay low until every level of the reset tree, the
partitions included, has been released. Counting the first edge that samples ``core_rst_n`` high as edge 0,
the first beat can be accepted at edge 8. After that a beat may be sent in any cycle, including the first one
in which ``s_axis_tready`` is high.

During a core reset and for three cycles after it, the slot edge register loads the synchronizer output, so
neither reset alone makes a slot event. After a core reset, a strobe counts when the first ``core_clk`` edge
that captures its widened level comes 5 or more edges after the first edge that samples ``core_rst_n`` high,
and it is lost before that. With an ``rt_rst_n`` reset, a strobe that ``rt_clk`` samples from the fourth edge
that samples ``rt_rst_n`` low to the third edge that samples it high is lost, and any other strobe counts.

Clock gating clears reset: every register clock gate is opened while the local reset is asserted, so
registers behind it see reset edges.

SRAM clocks
-----------

Each of the 60 SRAMs is clocked through a clock gate of its own in its wrapper. The gate's enable is the
SRAM's request, a read or a write, while ``scan_en`` is low, so the SRAM receives a clock edge exactly in the
cycles that read or write it. The same request drives the SRAM's chip enable.

Unlike the register clock gates, this gate is opened neither by a reset nor by ``test_mode``, since an SRAM
has no reset and no scan cells. While ``scan_en`` is high the gate stays shut and the chip enable is low, so
data shifting through the chains never clocks or writes an SRAM. In a capture cycle with ``test_mode`` high,
an SRAM is clocked only when the captured state requests it, as in normal operation.
