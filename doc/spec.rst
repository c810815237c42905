Naivasha-ICI block specification
================================

Naivasha-ICI cancels inter-carrier interference in the mobile DVB-T2 and
ISDB-T demodulator. Channel estimation hands it, for each carrier, the
received value Y, the channel H and the channel's slope across the symbol. The
block stores the symbol in a ring of five SRAMs and runs one pass engine over
it several times. Pass 0 equalizes and slices every carrier. Each later pass
rebuilds the leakage into carrier k from the Q carriers on either side, using
the previous pass's decisions, subtracts it, rotates by conj(H) and slices
again. The last pass sends its results to the demapper.

The block is hardened flat on IHP SG13G2 as one level, ``naivasha_ici``, with
six 2048x64 SRAMs, at 91.43 MHz. Ports and registers are given in the
interface document; this document gives the arithmetic, the organization and
the physical plan. The reference model in ``model/`` implements the
arithmetic below and is bit-exact with the RTL.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Unit
     - Modules
     - Work
   * - Input writer and ring control
     - ``ici_input_writer``, ``ici_ring``
     - Framing, symbol records, four-entry write queue, ring pointers, SRAM
       access and read merge
   * - Pass sequencer
     - ``ici_pass_sequencer``
     - Per-symbol settings, pass order, issue and output credit, decision
       copy select, decision SRAM schedule, clock enables
   * - Leakage regenerator
     - ``ici_leakage_regen``
     - Neighbour window, 2Q band products in one carry-save tree, one
       rounding
   * - Cancel-and-equalize datapath
     - ``ici_cancel_equalize``
     - (Y-L)*conj(H) and abs(H)^2, rounded and saturated
   * - Slicer with decision packing
     - ``ici_slicer``
     - QAM decision against thresholds scaled by abs(H)^2, eight decisions
       per word, two-word write buffer
   * - Output stage and register file
     - ``ici_output_stage``, ``ici_regfile``, ``ici_ahb_bridge``
     - Output buffer and south port, registers and coefficient banks,
       AHB-Lite slave and its crossing
   * - Wrappers
     - ``ici_sram_2048x64``, ``ici_clock_gate``, ``ici_sync``,
       ``ici_reset_sync``
     - Kit SRAM, ``sg13g2_slgcp_1``, two-flop synchronizer, reset
       synchronizer

Q is a parameter of ``naivasha_ici`` (2 to 4). The build's value was set from
the first synthesis count, which came nearest the planned 33,000 cells at
Q = 2 (35,785 cells, against 45,797 at Q = 3 and 56,601 at Q = 4), so the
block is built with Q = 2. It reads back in ``ID[3:0]``.

Arithmetic
----------

All values are two's complement integers with an implied binary point. A
value "with f fraction bits" means integer x stands for x / 2^f. ``floor`` is
rounding toward minus infinity, which is an arithmetic right shift.
``round_half_up(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)``. ``sat_sN`` clamps
to [-2^(N-1), 2^(N-1)-1] and ``sat_uN`` to [0, 2^N-1].

Inputs
~~~~~~

For carrier j of a symbol, the ring word gives Y_j and H_j as 11-bit values
with 8 fraction bits and the slope S_j as 10-bit values with 9 fraction bits,
each with a real (I) and an imaginary (Q) part.

Coefficient slot s (0 to 2Q-1) holds c_s as 12-bit values with 11 fraction
bits. The slot weights the neighbour at offset m(s) = s-Q for s < Q and
m(s) = s-Q+1 for s >= Q, so offsets run -Q to -1 and +1 to +Q.

Decisions
~~~~~~~~~

A decision is a level index per axis, n_i and n_q, each from 0 to L-1 where L
is 2, 4, 8 or 16 for QPSK, 16-QAM, 64-QAM and 256-QAM. Its value on one axis
is

    d = (2n - (L-1)) * A

with 10 fraction bits, where A is the level step:

.. list-table::
   :header-rows: 1

   * - Constellation
     - L
     - A
     - Largest abs(d)
   * - QPSK
     - 2
     - 724
     - 724
   * - 16-QAM
     - 4
     - 324
     - 972
   * - 64-QAM
     - 8
     - 158
     - 1106
   * - 256-QAM
     - 16
     - 79
     - 1185

A is round(1024 / sqrt(E)) with E = 2, 10, 42 and 170, so the constellation
has unit mean energy.

Leakage
~~~~~~~

In pass p >= 1, each carrier j of the symbol has the neighbour product of its
slope and its pass p-1 decision, computed exactly:

    P_j = S_j * d_j  (complex)

    P_j.re = S.re*d.re - S.im*d.im,   P_j.im = S.re*d.im + S.im*d.re

with 19 fraction bits, at most 22 bits wide. P_j is zero for j < 0 and for
j >= N. The leakage into carrier k is the fused sum

    X = sum over s of c_s * P_(k+m(s))  (complex)

    X.re = sum (c.re*P.re - c.im*P.im),   X.im = sum (c.re*P.im + c.im*P.re)

with 30 fraction bits, exact. All partial products of the 2Q band terms meet
in one carry-save tree for each part, as in "PDPU: An Open-Source Posit
Dot-Product Unit for Deep Learning Applications" (Section III.B on fused
arithmetic, and Section III.C with Fig. 5 on the recursive carry-save tree),
and the sum is rounded once:

    L = sat_s12(round_half_up(X, 22))

which has 8 fraction bits. Pass 0 uses L = 0.

Cancel and equalize
~~~~~~~~~~~~~~~~~~~

    E = Y - L  (13 bits, 8 fraction bits, exact)

    Z.re = E.re*H.re + E.im*H.im,   Z.im = E.im*H.re - E.re*H.im

with 16 fraction bits. The output and the channel state information are

    OUT = sat_s14(round_half_up(Z, 6))      (14 bits, 10 fraction bits)

    CSI = sat_u12(round_half_up(H.re^2 + H.im^2, 8))   (12 bits, 8 fraction bits)

OUT goes to ``so_i`` and ``so_q`` in the last pass, and CSI to ``so_csi``.

Slicer
~~~~~~

Each axis of OUT is sliced against thresholds scaled by CSI. With
T = 2 * A * CSI (18 fraction bits), the level index on an axis with value z
is the number of integers j from -(L/2-1) to L/2-1 for which

    z * 256 >= j * T

so a value on a threshold takes the upper level. With CSI = 0 every threshold
is 0. For QPSK the only threshold is 0 and n = 1 exactly when z >= 0. The
slicer runs in every pass, and its decisions feed the next pass.

Example: 16-QAM, CSI = 256 (abs(H)^2 = 1), so T = 165,888. An I value of
z = 500 gives z*256 = 128,000, which is at least -T and 0 and below T, so
n_i = 2 and d = 324 (0.316).

Decision word
~~~~~~~~~~~~~

Carrier j of a symbol is held in decision word j div 8, byte j mod 8, with n_i
in bits [3:0] and n_q in bits [7:4] of the byte. Bytes beyond the symbol's
last carrier are written as 0 and never read.

Symbols, passes and settings
----------------------------

A symbol's settings are taken from ``CTRL`` when its start carrier is
accepted: ITERATIONS I (0 to 7), FFT_SIZE and CONSTELLATION. The symbol runs
passes 0 to I, and pass I is the last pass, whose results leave the block.
With I = 0 there is no cancellation and pass 0's results leave. The FFT size
selects the coefficient bank. The carrier count N comes from the framing rules
in the interface document.

Coefficient banks
~~~~~~~~~~~~~~~~~

There is one bank of 2Q coefficients for each FFT size. Firmware writes the
shadow set and then ``COMMIT`` with the bank number, which copies the whole
shadow set into that bank in one cycle. Each pass loads its working set from
the symbol's bank when its first carrier reaches the band products, so every
pass uses exactly one complete set. A commit while a symbol is in flight takes
effect from one of its later passes, and which one is free. The model offers
each possible switch point as a candidate result.

Ring
~~~~

Five SRAMs form a ring of 10,240 words. Ring index i is held in SRAM i mod 5
at row i div 5, so consecutive carriers rotate through the five macros. A
symbol takes N consecutive ring indices and the next symbol follows directly,
wrapping at 10,240. The writer keeps up to four symbol records (start index,
N, settings). The ring words and the record of a symbol are released when its
last pass has read its last carrier.

Engine reads have priority over writes. A write that meets a read on the same
macro waits in the four-entry write queue. With pass 0 trailing the writer,
the loop from a word's write to its first read is at most four cycles, so the
writer stays one to four words ahead and never on the reader's macro. A 2K
symbol delivered at one carrier a cycle into a block whose engine is free is
accepted in 1,705 cycles, with ``si_ready`` high throughout. While a later
pass of an earlier symbol reads the ring, a write can wait, and with symbols
back to back at one carrier a cycle the write queue can fill behind that pass
and drop ``si_ready`` for a cycle (a 1,440-carrier symbol sent right behind
another is accepted in 1,441 cycles).

Pass order and issue
~~~~~~~~~~~~~~~~~~~~

The sequencer issues one carrier per cycle. Issue of carrier k reads ring word
k+Q, so the window holds the slopes of carriers k-Q to k+Q while carrier k is
processed. Positions beyond the symbol's end need no read and enter as zero.

Pass 0 starts when the engine is free and the symbol's first carrier is
written, and trails the writer. It issues carrier k once ring word k+Q is
written, or once the symbol's last carrier is written. Pass p+1 starts after
pass p has issued its last carrier, and never reads a decision word that pass
p has not yet written. For a symbol longer than the pipeline this costs no
cycles; a short symbol waits for the previous pass to drain. In the last pass,
a carrier is issued only when the output buffer has room for it and for every
carrier ahead of it in the pipeline.

The pipeline never stalls. Every stage carries a valid bit and the carrier's
tags (first carrier of the pass, pass uses the regenerator, last pass, last
carrier), so every stage acts on the carrier that it holds. A paused issue
leaves bubbles.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 0
     - Issue: ring index and macro select
   * - 1
     - Address register at the macro
   * - 2
     - SRAM access
   * - 3
     - Read data register at the macro
   * - 4
     - Merged read bus register at the engine, decision byte select
   * - 5
     - Window shift; neighbour product P of the entering carrier
   * - 6
     - Band products (Booth partial products)
   * - 7
     - Carry-save tree
   * - 8
     - Final add, rounding and saturation of L
   * - 9, 10
     - Y-L, complex multiply by conj(H), abs(H)^2
   * - 11
     - Rounding, saturation, slicer thresholds
   * - 12
     - Slicer compare
   * - 13
     - Decision packing, output buffer write

Stages may be split differently inside a unit where timing needs it; the
count is not visible at the ports beyond latency. In the RTL the regenerator
forms the Booth rows and the whole carry-save tree in stage 6 and the final
add, rounding and saturation in stage 7, and stage 8 is its output register.
The cancel datapath forms E in stage 9 and the product, rounding and
saturation in stage 10. The slicer registers T in stage 12 and compares and
packs in stage 13.

The write-to-read loop of pass 0 is two cycles: a word accepted by the ring
in one cycle can be issued for reading in the next.

Decision SRAM
~~~~~~~~~~~~~

The sixth SRAM holds two copies of 1,024 words. Copy c is rows 1,024c to
1,024c+1,023. Pass p reads copy (p-1) mod 2 and writes copy p mod 2. Each pass
reads and writes one word per eight carriers, so the single port is shared by
a fixed schedule: even cycles are prefetch reads, at most two words ahead of
the position stream, and odd cycles are write slots for the slicer. At the
end of a pass the last full word and the flushed partial word are ready on
consecutive cycles, so the packer has a two-word write buffer. A slot every
eight cycles would not be enough, because the extra word of a pass end is
never caught up while words keep coming every eight carriers.

Every pass writes its decisions, the last pass included, although nobody
reads the last pass's words. The sequencer counts the slicer's writes to
know which words of the previous pass are written, so both units must keep
this rule together. Later passes start with one or two bubbles while the
first decision word is fetched.

Unit connections
----------------

The units meet at fixed stages, so each can be built and timed on its own.
Stage numbers count clock edges from the issue register (edge 0). A value
"at stage n" is the output of a register loaded at edge n.

Sequencer to ring. At stage 0 the sequencer presents ``rd_valid``,
``rd_macro[2:0]`` and ``rd_row[10:0]`` from its issue registers. The ring
returns the word at stage 4 on ``rd_data[63:0]``: the address register at the
macro loads at edge 1, the SRAM clocks at edge 2, the read data register at
the macro loads at edge 3, and the merged bus register at the engine at edge 4.

Writer to ring. The writer's queue head offers ``wr_valid``, ``wr_macro``,
``wr_row`` and ``wr_data``. The ring takes it (``wr_accept``) in any cycle in
which ``rd_valid`` does not name the same macro; the write then goes through
the same address register and SRAM edge as a read issued in that cycle. A read
issued in the cycle after ``wr_accept`` therefore sees the word.

Writer to sequencer. The writer keeps the symbol records. It shows the oldest
one (``rec_valid``, start macro and row, settings, ``rec_closed``, the carrier
count ``rec_count``, which is the number of the symbol's words accepted by the
ring so far and is N once ``rec_closed`` is high). The sequencer pulses
``rec_release`` when the symbol's last pass has issued its last ring read,
which frees the record and the symbol's ring words.

Sequencer to engine. At stage 4 the sequencer presents, beside ``rd_data``,
one position of the pass stream. A pass of a symbol of N carriers is N+Q
positions r = 0 to N+Q-1. Position r < N carries ring word r and the previous
pass's decision for carrier r; position r >= N is a zero entry with no ring
read. Position r completes carrier k = r-Q, so positions r < Q complete none.
The stage-4 signals are ``pos_valid``, ``pos_first`` (r = 0), ``pos_zero``
(r >= N), ``pos_emit`` (r >= Q), ``pos_last`` (r = N+Q-1), ``pos_cancel``
(pass >= 1), ``pos_final`` (last pass), ``pos_parity`` (pass mod 2),
``pos_const[1:0]`` and ``pos_dec[7:0]`` (the decision byte of carrier r,
n_q in [7:4] and n_i in [3:0]). Both the regenerator's window and the Y/H
delay line in the cancel datapath advance only on ``pos_valid``, and
``pos_first`` clears them, so bubbles change nothing. The other stage-4
signals describe a position only while ``pos_valid`` is high.

Regenerator to datapath. ``leak_i`` and ``leak_q`` (12 bits each) for carrier
k leave the regenerator's output register at stage 8, four edges after the
position k+Q was at stage 4. They are 0 for a pass that does not cancel. The
regenerator loads its working coefficients from ``coef_set`` when a first
position reaches the band products.

Datapath to slicer and output. The cancel datapath presents at stage 11
``eq_valid`` (a completed carrier), ``eq_i``, ``eq_q`` (14 bits), ``eq_csi``
(12 bits) and the carrier's tags (``eq_first`` for carrier 0, ``eq_last`` for
carrier N-1, ``eq_final``, ``eq_parity``, ``eq_const``), which describe a
carrier only while ``eq_valid`` is high. The output stage
takes the carriers with ``eq_final`` into its buffer. The slicer takes every
carrier and packs its decisions.

Slicer to sequencer. The slicer's two-word write buffer offers ``dw_valid``,
``dw_copy`` (the pass parity), ``dw_word[9:0]`` and ``dw_data[63:0]``; the
sequencer takes a word with ``dw_take`` on its write slot. The word's
fields mean something only while ``dw_valid`` is high.

Output stage to sequencer. The output buffer holds 32 results. The sequencer
keeps the credit count: it issues an emitting position of a last pass only
when a credit is left, takes one credit at issue and gets one back on each
``so_valid`` and ``so_ready`` cycle (``out_pop``).

Register file. It presents the symbol settings from ``CTRL``, and the
coefficient set of the bank that the sequencer names on ``coef_bank[1:0]``
as ``coef_set[24*2Q-1:0]`` (slot s in bits [24s+23:24s], imaginary part
above the real part). It takes pulses for a framing error, a symbol start, a
symbol sent and a discarded carrier, and the busy level. From release 1.2 it
also takes ``ev_length``, high in the framing pulse's cycle when the error was
a cut at the 8,192nd carrier. The writer forms it from the framing pulse and
bit 0 of its carrier count, which in that cycle is 0 after a cut (the count
has wrapped from 8,191 + 1) and 1 after a start carrier, so it needs no
register. ``STATUS.LENGTH`` loads it as ``STATUS.FRAMING`` loads the framing
pulse, and ``ID[7:4]`` reads 2.
The sequencer switches ``coef_bank`` when a pass's first position enters
stage 4 and holds it through stage 7, and the regenerator loads its working
set at edge 6.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - ``clk``
     - ``clk``
     - 10.9375 ns
     - ten times the 64/7 MHz DVB-T2 sample rate
   * - ``hclk``
     - ``hclk``
     - 20.8333 ns
     - 48 MHz fabric clock, asynchronous to ``clk``

Each reset is asserted asynchronously and released through ``ici_reset_sync``
in its own clock. ``test_mode`` makes the synchronizers transparent.

The AHB bridge crosses to the register file by a four-phase request and
acknowledge through ``ici_sync``, with the address, write data and read data
held stable while the request is high. The compute side acts only on a rising
request, and after its own reset only once it has seen the request low. The
fabric side raises a request only while the acknowledge is low, and drops it
when it returns ERROR. The address and write data hold registers have no reset
and load only when a request is raised. The read data register has no reset
and loads only for an accepted read. The compute reset state reaches the
fabric side through a synchronizer, and a transfer that sees it ends with
ERROR. An address phase taken while the fabric side is in reset is recorded in
a flop without reset and answered with ERROR once the reset ends.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 10.9375 ns, ``hclk`` 20.8333 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns

Clock gating
------------

Nearly every flop sits behind a clock gate. A region's enable is computed one
cycle ahead from the valid bits and tags of the carriers in that region's own
stages, so the gate stays open until its last carrier has left and its enable
meets setup at full clock.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Enable
   * - Whole compute tree (root gate at the clock entry)
     - ``si_valid``, any unit busy, a register access under way, or the
       compute reset; held two cycles after the activity ends
   * - Input stage
     - ``si_valid`` at a leaf gate, a queued write, a record release, an
       event pulse to clear, or the first edge after the reset
   * - Each SRAM clock pin
     - That macro is accessed in the coming cycle
   * - A macro's read data register
     - That macro's read, delayed two cycles to its capture edge
   * - Pass engine
     - Any carrier in flight in stages 4 to 13
   * - Leakage regenerator
     - A carrier of a cancelling pass in stages 5 to 8
   * - Output stage
     - A result held or entering
   * - Trunk beyond the engine, per half
     - Any access to a macro in that half

The region gates hang below a root gate at the clock entry, so in idle only
the root gate, its two enable flops, the reset synchronizer and the bridge's
request side see ``clk``, besides the fabric side on ``hclk``. The first
routed layout had no root gate, and there the tree that reaches the region
gates across the strip alone took about 17 pJ a cycle. What stays clocked in
idle has a budget of 12 pJ a cycle at the typical corner, and idle power must
stay within 15% of full load, partial load within 40%.

Closing rules
~~~~~~~~~~~~~

Both power ratios rest on the root gate and the input stage's gate closing on
time, so the rules below are part of the function, and the gate checker beside
the testbench holds the RTL and the routed netlist to them. Edges are rising
``clk`` edges, and the next three edges after edge n are n+1 to n+3. A signal
"high at edge n" is high in the cycle that ends at edge n, as the gate's latch
sees it.

The root gate (``u_gate_compute``) must stay closed while the block holds no
symbol and no result (so that ``STATUS.BUSY`` reads 0), no register access is
open and ``rst_n`` is high, apart from the edges in the table. An access is
open from the ``hclk`` edge that takes its address phase to the one that ends
its last data-phase cycle, and during a fabric reset.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Last activity
     - Edges the root gate may still pass
   * - A result transferred at edge n, or ``si_valid`` high at edge n
     - n+1 to n+3
   * - A register access ended at an ``hclk`` edge
     - The first four ``clk`` edges after it
   * - ``rst_n`` low at edge n
     - n+1 to n+4
   * - A memory test taken at edge E0 (memory BIST part)
     - E0 to E81,925

After the last result the last position still leaves stage 13, and the
activity tail adds two edges. After an access the drop of the request crosses
two flops, the acknowledge falls at the next edge and the tail adds two more.
In silicon that synchronizer can take one edge more, which simulation never
shows.

Edges of a memory test are counted as in Memory BIST, Algorithm. The test's
running flag (``MBIST.RUNNING``) enables the root gate at E1 to E81,923, its
end edge, and the activity tail adds E81,924 and E81,925. E0 itself lies within the access of
the write that starts the test. A compute reset ends the test at once, and
the reset's row applies from there. A start that is refused, a write with
``START`` at 0 and a write answered with ERROR run no test, so they get only
the access's four edges. The gate checker finds E0 at the ports, as the edge
after which ``si_ready`` falls while a write of 1 to ``MBIST.START`` is in
its data phase, ``rst_n`` is high, no carrier is offered and the block holds
no symbol or result. Only a taken test can drop ``si_ready`` there, because
the write queue, the ring and the symbol records are empty.

The input stage's gate (``u_gate_input``) may pass an edge only when one of
these holds:

* ``si_valid`` is high at that edge.
* A carrier was accepted at one of the eight edges before. The write queue
  holds four words. A word waits for an engine read of its macro at most
  one cycle in release 1.2 and three in the 114.29 MHz grade, and the
  writer then follows the reader at a word a cycle, because consecutive
  reads name consecutive macros. At a
  pass end the reader jumps back to the symbol's first macro, which can
  hold a word a second time. That case is not bounded by this argument, and
  only the gate checker's runs hold it to the eight edges.
* ``rst_n`` is low at that edge or at one of the three edges before it.
* The edge releases a symbol's record. This happens once for each symbol
  started since the last compute reset.
* The edge is the end edge E81,923 of a taken memory test, where the test
  clears the writer's pointers, queue and records as a reset does.

In the partial-load run, for example, the input stage is clocked for the
1,705 carriers of a symbol, for the few edges that drain the queue, and once
when the symbol's record is released, and not at all for the rest of the
21,120-cycle symbol period.

Floorplan
---------

The block is a 4:1 strip between channel estimation (north) and the demapper
(south). The six macros take 6 x 784.48 x 626.70 um, or 2.95 mm2. The outline
is sized on the floorplan netlist's cell area at 53% utilization, macros
included, which gives about 6.8 mm2, or about 5,230 x 1,310 um.

The macros stand in one row along the south edge, mirrored (MX) so that their
pins face north into a logic band of about 650 um. From west to east they are
ring 0, ring 1, ring 2, the decision SRAM, ring 3 and ring 4. Only the centre
channel, between ring 2 and the decision SRAM, carries signals, so it is 75 um
wide; the others are 20 to 40 um with hard keep-outs. The south pins leave
through the centre channel, the north pins face channel estimation, and the
AHB, clock, reset and scan pins are on the west edge.

The pass engine sits in the middle of the band above the decision SRAM and the
centre channel, with the regenerator's tree at its core. The input writer sits
above the engine under the north pins, the output stage just above the centre
channel, the AHB bridge and reset synchronizers at the west end, and the
register file beside the engine. The plan put each macro's address, write
data and read data registers along its pin edge. On release 1.2's layout
the read data registers stand within 125 um of their pins, but placement
left the address and write data registers nearer the logic that feeds them,
on average 76 to 1,431 um from the pins by SRAM (``make read-bus``); in the
114.29 MHz grade, whose read is a two-cycle path, the read data registers
moved away too. The rows along the pin edges also carry the buses along
the strip, so the first 30 um above each halo is held to 30% cell density,
and the SRAMs' constant pins share one tie for each run of up to eight. The read data of the macros on each
side merges into one 64-bit bus per side, registered at the engine.

That is the plan; placement follows the connections. By the median x of
their named registers on the placement that releases 1.0 to 1.2 share
(``make tcl SCRIPT=scripts/unit_positions.tcl``), the reset synchronizers
stand at the west end (32 to 38 um), the AHB bridge and register file near
x = 960 to 1,180 um, the regenerator at 1,786 um, west of the rest of the
engine (input writer 2,449, cancel-and-equalize 2,667, sequencer 2,849 um),
and the slicer and output stage east of the centre channel (3,153 and
3,198 um).

The grid uses Metal1 rails, Metal5 stripes over the logic and across the
SRAMs' Metal4 supply pins, and TopMetal1 straps that are the block's supply
pins. Every rail meets every TopMetal1 strap of its net in a via stack, and
the Metal5 stripes over the logic lie in mid-row, clear of the rails, so no
rail depends on a single connection. TopMetal2 belongs to the chip. Signals route on Metal1 to Metal5 and
TopMetal1.

The clock enters at the west edge and runs a buffered trunk along the strip.
Each SRAM clock pin has its own gate straight off the trunk, and its interface
registers hang one gate and one leaf level further down, so the SRAM clock
leads them by at least 0.9 ns at the slow corner. This covers the macro's
input hold time of up to 1.2 ns on A_DIN and 1.4 ns on A_ADDR at the slow
corner.

Sizes and margins
-----------------

SRAM read path. At the slow corner the SRAM's clock-to-output is about
9.05 ns, or 9.5 ns with the 5% derate, against 10.9375 - 0.33 = 10.61 ns
after uncertainty. That leaves about 1.1 ns for the read data register's setup
and wire with balanced clocks, and the SRAM clock's 0.9 ns lead gives the rest
back, so the read data register sits within a few tens of microns of the
pins. The merged read bus then has a whole cycle for up to 3.2 mm (ring 0's
DOUT near x = 85 um to the engine near x = 2,900 um, 300 um into the band).

Latency. A 6,913-carrier 8K symbol at four iterations: pass 0 trails the
writer and ends about Q + 14 cycles after the last carrier; passes 1 to 4 take
4 x 6,913 = 27,652 cycles; the pipeline adds about 20. The last result leaves
about 27,700 cycles after the last carrier, against the limit of 35,200.

Ring occupancy. A back-to-back 8K symbol (6,913 words) plus the early
carriers of the next fit in 10,240 words. Six whole 2K symbols fit, but only
four are held at once.

Throughput. DVB-T2 2K at guard 1/32 sends 1,705 carriers every 21,120 cycles.
Four iterations take 5 x 1,705 = 8,525 engine cycles a symbol, or 40% of the
symbol period.

Cell count. The plan counted about 33,000 cells, with 0.6 mm2 of cells with
scan and 0.7 mm2 after the clock tree and repair, including about 1,900
repeaters for the read and write buses. The first synthesis gave 35,785 cells
and 0.55 mm2 of standard cells at Q = 2.

RTL freeze
----------

The RTL is frozen from the first full pass to GDS and sign-off. The
floorplan netlist at Q = 2 holds 3,503,972 um2 of cells and macros, which at
53% utilization and 4:1 gives a core of 5,142.72 x 1,288.98 um (52.86%) and a
die of 5,162.88 x 1,311.66 um with the 10 um margin. This outline is now
fixed, and the floorplan script takes the die and core boxes from the flow
settings, not from the netlist. The die area of 6,771,943 um2 is a goal of
the block's limits (at most 6,772,000 um2).

The floorplan reports the utilization of the netlist that it reads and stops
when that netlist takes more than 56% of the frozen core. That is about
208,000 um2, or 38%, more standard-cell area than the frozen netlist, and
above it the outline, the channels and the grid must be reviewed again. A
netlist inside the bound keeps the frozen outline. From here on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.


Spare cells
-----------

Release 1.1 adds spare cells to release 1.0's routed database, so that a
logic fix found after tape-out can be made in the metal and via layers alone.
The spares come in clusters of 14 cells. The mix follows what small fixes
need, taken from the cells that the release 1.0 netlist uses most.

================  =====  =====================================================
Cell              Count  Use in a fix
================  =====  =====================================================
sg13g2_dfrbpq_1   2      a register; the plain twin of the design's scan flop
sg13g2_nand2_1    1      gating, decoding (2,995 in release 1.0)
sg13g2_nor2_1     1      gating, decoding (2,980)
sg13g2_inv_1      2      polarity, or a pair as a delay (3,204)
sg13g2_a21oi_1    1      AND-OR terms (2,161), three inputs so the ties fill
sg13g2_o21ai_1    1      OR-AND terms (2,428)
sg13g2_mux2_1     1      a select or a hold
sg13g2_xor2_1     1      a polarity fix or a parity term (2,103)
sg13g2_buf_8      1      a strong driver, or a local clock buffer for the flops
sg13g2_tielo      3      ties for the cluster's 24 inputs
================  =====  =====================================================

Every input is tied low, eight inputs to a tie, because the Liberty fanout
limit is 8. A spare flop is then held in reset with its clock low. Outputs
stay open. Instance names are ``spare_cNN_`` followed by the cell's use (for
example ``spare_c37_inv0``) and the tie nets are ``spare_cNN_low0`` to
``low2``. The gates and ties are dont_touch. The flops are not, because the
tree builder stops on a dont_touch flop, and they stay off the scan chains.
The project's checks that look at every flop (clock report, scan shift,
x-check, power) leave out the unused spares, those named ``spare_*`` whose
output drives no load. A spare flop that a fix puts to use is judged as any
other by the clock report, x-check and power check. The scan check leaves
out every spare, since a used spare flop stays off the chains.

Grid. Every cell of the units' logic must lie within 150 um of a cluster.
The logic is the cells that synthesis made, so repeaters on the long buses
and the west-edge wires, clock buffers and ties are not counted. In release
1.0 it spans 11 to 5,025 um in x and 660 to 1,298 um in y. The grid is laid
out for 140 um, leaving 10 um for the cells to land off their target when
they are legalized. Three rows of 212.9 um give a half diagonal of 140 um
with columns of 179.1 um, so the band takes 28 x 3 tiles. This is the row
count that leaves the fewest tiles with logic in them (61). Four anchors come
first, at the median of the registers behind the AHB ports (the bridge), of
the register file's registers, and of the registers behind the north and
south stream ports (the input writer and the output stage). A tile then gets
a cluster at its centre unless all of its logic is within 140 um of an
anchor. That gives 63 clusters and 882 cells, 2.2% of release 1.0's 40,872,
and the farthest logic cell is 141 um from a cluster. The east part of the
band holds only the ring 3 and ring 4 interface registers, so one row of
clusters serves it.

Placement. The spares go into free sites near their targets. Fill is taken
out only in a window around each target, which grows until its fill holds
three times the cluster's area, and what the cluster leaves free is filled
again. Every release 1.0 cell is LOCKED while the spares are legalized, and
the script stops if any of them moved. The tie nets are routed
incrementally.

Clocking a spare flop. The tree's leaves drive up to eight sinks, the
Liberty fanout limit, so a fix cannot hang a spare flop on any leaf. Its
clock pin must join a leaf net with fewer than eight sinks near the cluster,
or the cluster's buf_8 takes its input from such a leaf and clocks both spare
flops, which adds one load to the leaf. The spare list in the hand-off views
names the nearest leaf with a free load for each cluster. Either way the fix
must be timed again, since the new sink changes that leaf's delay. The reset
pin joins the synchronized reset of its domain in the same way.

Not every cluster has such a leaf nearby. In release 1.1, 46 of the 63
clusters have a ``clk`` leaf with a free load within 150 um of their centre.
The other 17 do not: ``spare_c04`` and ``spare_c06`` to ``spare_c11`` by the
west edge, ``spare_c34``, ``spare_c52``, and ``spare_c55`` to ``spare_c62``
over the east end of the band, where the next free leaf lies 161 to 1,597 um
away (spare list of the release 1.1 layout). A flop fix there either takes a
long clock wire, whose delay must be balanced against the register it
feeds, or uses the flops of a nearer cluster.

Release 1.2 is the first fix made on the spares. It uses 15 of them in
clusters ``spare_c00``, ``c13``, ``c16``, ``c25`` and ``c36`` for
``STATUS.LENGTH`` and the ID version, and clocks ``spare_c16_dff0`` from the
leaf of ``u_regfile.framing``, which drove six sinks. The spare list of the
views marks the spares in use and what each became.

114.29 MHz grade
----------------

Release 2.0 is a faster grade for demodulators that serve 10 MHz DVB-T2
channels, whose sample rate is 80/7 MHz. Its compute clock is ten times that,
114.29 MHz (8.75 ns). The grade is a level of its own, ``naivasha_ici_114``,
with the top module still ``naivasha_ici``, and release 1.2 stays the
91.43 MHz part, unchanged. The function is release 1.2's bit for bit, with the
same registers, ``ID``, model and test cases, and the outline, ports, pin
positions and pin order are release 1.2's too. The sources in ``rtl_114/``
started from release 1.2's, and the grade has its own ``design_114.json``,
``constraints/naivasha_ici_114.sdc``, ``flow/config_114.mk`` and
``signoff/naivasha_ici_114.toml``. ``make grade-TARGET``, which is
``make GRADE=114 TARGET``, builds into ``build/naivasha_ici_114``.
``STATUS.LENGTH`` is an ordinary register of the grade's RTL and joins the
scan chains, where release 1.2 has it as a spare flop off the chains.

=====================================  ===================  ==========
Item                                   Release 1.2          Grade
=====================================  ===================  ==========
``clk`` period                         10.9375 ns           8.75 ns
``clk`` setup uncertainty (3%)         0.33 ns              0.2625 ns
Hold uncertainty                       0.05 ns              0.05 ns
Stream input and output delays (40%)   4.4 ns               3.5 ns
``hclk`` period, AHB delays            20.8333 ns, 10.4 ns  unchanged
Scan shift                             40 ns (25 MHz)       unchanged
=====================================  ===================  ==========

The targets in cycles stay: 35,200 cycles for the 8K latency, one carrier a
cycle per pass, and 4 x 1,705 + 200 cycles a symbol in the workload.

SRAM access rule
~~~~~~~~~~~~~~~~

At 8.75 ns the SRAM is the hard limit. Its clock-to-output at the slow corner
is 8.99 to 9.29 ns in the kit's Liberty, about 9.5 ns with the 5% derate,
which is longer than the period. The datasheet gives no minimum cycle time,
so a macro clocked at two consecutive edges would run outside its
characterization, and timing analysis cannot see that. In the grade each of
the six macros is accessed at most on every other edge. After an access the
macro takes no access of any kind at the next edge, and since its clock gate
opens only for an access, it is not clocked there at all.

Each read is then a two-cycle path from the macro's clock to its read data
register, which takes the word at the second edge after the access. The SDC
gives every path from a macro a multicycle of 2 for setup and keeps the hold
check at the launch edge, in the functional mode only, since in scan shift
the macros may be clocked at every edge. Each macro has an assertion of the
rule, live in every bench run once ``rst_n`` is high:
``assert (!(load[m] & access[m]))`` in the ``g_macro`` loop of
``ici_ring.v``, and ``assert (!(dec_access_next & dec_access))`` in
``ici_pass_sequencer.v``. ``make grade-proofs`` proves the rule formally
(``tests/formal/prove_access_rule.py``).

The two-cycle read no longer needs the SRAM clock's lead over the interface
registers, but the macro inputs' hold at the slow corner still does (up to
1.2 ns on A_DIN and 1.4 ns on A_ADDR). The lead stays at least 0.9 ns, and
``flow/config_114.mk`` asks for 1.1 ns as before. It costs only the address
and write data paths, which get 8.75 ns less the lead.

Access scheduling
~~~~~~~~~~~~~~~~~

Engine reads keep their priority over the ring writer, and never wait for
it. The writer's queue head waits while its macro:

* is named by the position that the sequencer issues in this cycle,
* is read in this cycle (the read's request, one cycle after its issue), or
* was accessed in the last cycle.

For example, the sequencer issues a read of macro 2 in cycle c. Its request
loads the macro's address register at the end of c+1, and the macro is
clocked at the end of c+2. A write to macro 2 taken in c would load the
address register at the end of c and clock the macro at the end of c+1, one
edge ahead of the read, so the queue head waits in c, c+1 and c+2 and may go
in c+3. That write clocks macro 2 at the end of c+4, and the macro sees no
clock at the end of c+3.

The first rule is what keeps a later pass at one carrier a cycle. If the
read waited for the writer instead, a source that sends the next symbol with
gaps would let the writer take each macro just as the reader reaches it.
Both walk the macros in the same order, so the reader would fall into step
behind the writer and run at the source's pace.

The engine's own reads never meet the rule. Consecutive positions lie in
different macros, and each pass ends with Q positions that need no read,
which puts the last read of a pass and the first of the next at least Q+1
cycles apart. Pass 0 trails the writer by two words, and a symbol streamed
into a block whose engine is free never waits. The writer meets a reader
when the engine reads a stored symbol while the writer streams a later one:
in a later pass, or in pass 0 of a symbol that was stored while the engine
was busy. There the writer waits up to three cycles for each read of its
macro, where it waited one in release 1.2. The four-entry write queue absorbs
most of that, and when the queue fills behind such a reader ``si_ready``
falls for up to three cycles at a time. A read blocks its macro for three
cycles, from the cycle it is issued. Two reads of one macro are at least five
issues apart within a pass, and at least Q+2 cycles apart where a pass ends,
since the next pass's first position also waits for its decision word and
the next symbol's for its record to load. So the queue head waits at most
three cycles, and ``si_ready``, which falls only after the queue fills,
rises in the cycle after the head is written. A full ring, or a start
carrier that finds no free symbol record, holds ``si_ready`` low for longer.

A 2-bit slot counter takes the decision SRAM through read, idle, write and
idle (the prefetch reads in slot 0 and the slicer writes in slot 2). That is
four accesses in eight cycles against the two that a pass needs, one read
and one write per eight carriers, and the write slots empty the slicer's
two-word buffer of the end-of-pass pair before the next pass's first word.
A fetched word reaches the sequencer five edges after its read slot, against
four, and the decision words stall issue for 1 to 4 cycles at the start of
each later pass.

Pipeline depth
~~~~~~~~~~~~~~

The ring word reaches the engine one edge later. The sequencer's tag stages
and its decision buffer pop move with it, because the tags and the decision
byte join the ring data in the position stream, now at stage 5. Every later
stage moves up by one, in the regenerator, the cancel-and-equalize datapath
and the slicer. Edges are counted as in Unit connections, with the issue
register loading at edge 0. Counting the end of the issue cycle as edge 1
instead adds one to each.

===============================================  ===========  =====
Step                                             Release 1.2  Grade
===============================================  ===========  =====
Issue registers (``rd_valid``)                   0            0
Address register and access flag at the macro    1            1
SRAM access                                      2            2
No clock at the macro                                         3
Read data register at the macro                  3            4
Merged read register at the engine               4            5
Tags and decision byte join (``pos_*``)          4            5
Regenerator output (``leak_*``)                  8            9
Equalized carrier (``eq_*``)                     11           12
``so_valid``                                     12           13
===============================================  ===========  =====

The sequencer's rules hold at the new depth. The last pass still takes an
output credit for each result at issue, and the 32 entries of the output
buffer cover the 14 stages from issue to the buffer with room, so the credit
count stays. The engine's clock enable covers the added stage, so the engine
drains as before, and a pass still starts from the decisions counted as
written, which the longer fetch reaches one cycle ahead of the stage-4 pop.

A carrier issued in cycle c is offered on the south port from cycle c+14,
against c+13 in release 1.2. The extra stage and the longer decision stalls
at the four pass starts add 9 cycles to the 8K latency in all.

Clock enables
~~~~~~~~~~~~~

With a write slot only every fourth cycle, the root gate can close while the
end-of-pass word pair still waits in the slicer's buffer. The pair is then
written at the next wake-up, ahead of any word of a later pass, and the
``takes`` count holds the next pass's fetches back until then. The gate is
not held open for it, so that it keeps the closing rules above.

The root gate's ``si_valid`` term and the ``si_start`` to ``si_ready``
feed-through come straight from ports. They cannot be registered, because the
``idle`` run needs ``si_ready`` high throughout, and both lose time at
8.75 ns. After the input delay and uncertainty the ``si_valid`` term has
8.75 - 3.5 - 0.2625 = 4.99 ns, about 1.22 ns less than in release 1.2. The
feed-through has 8.75 - 2 x 3.5 - 0.2625 = 1.49 ns between the two port
budgets, against 1.81 ns. The grade's placement reports both paths.

Power
~~~~~

The power targets stay as ratios and as energy a cycle, which holds the grade
to the same design quality at the higher rate. Idle power must stay within
15% of full load and partial load within 40%, and what stays clocked in idle
has 12 pJ a cycle, or 1.37 mW at 114.29 MHz. On release 2.0's routed
layout with spares, at the typical corner and 114.29 MHz, ``make
grade-power`` gave 11.007 mW at full load, 2.159 mW at partial load (19.6%)
and 0.479 mW in idle (4.4%), or 4.20 pJ a cycle, against 19.8%, 4.8% and
4.25 pJ for release 1.2 at 91.43 MHz. The layout of 0ac1006, without spares,
gave 10.504 mW, 19.9% and 4.9%.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade carries release 1.1's clusters, with the same 14-cell mix, grid
rule and names, but they are placed by the flow rather than added to a
finished layout. The spare stage runs between the place stage and the clock
tree. It must come after the place stage, whose constant-net pass would join
each cluster's tied pins to one constant net and delete its ties. It legalizes
the clusters into free sites of the placed rows with every other cell locked.
The grid counts each clock gate at the middle of its loads, where the tree
stage then moves it, so the ring's SRAM gates at the east end are covered as
well. On the grade this gives 21 x 4 tiles of 220.1 x 168.2 um and 58
clusters, 812 cells, with every logic cell within 142 um of a cluster.

Each spare flop's clock pin joins ``clk_active``, the root gate's clock,
before the tree is built. The flops stop with the engine in idle, the tree
balances them with the registers under that gate, and a fix that needs a
register under the root gate finds one already clocked in its cluster. Every
other input is tied low as in release 1.1, so an unused spare flop is held in
reset and its output stays open. Spares and tie nets are dont_touch, flops
included, and every stage after the spare stage counts each cluster's cells,
tie loads and flop clocks and stops on any change. We chose the clocked
flops over keeping a free ``clk_active`` leaf near each cluster. They cost
about 5% of full-load power and nothing in idle. Leaf drivers added after the
tree cost 0.5% in a trial build, but tripled the skew under the root gate,
and they would leave every flop fix to be timed in its clock
(``runs/grade_spares.rst``).

A fix that needs a register under another gate, such as a unit's pipeline
gate, must still join a leaf of that gate with a free load, as in release
1.1. The grade's spare list gives, for each cluster, the leaf of its spare
flops and the nearest ``clk_active`` leaf with a free load, besides the
nearest free leaf of each clock port.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The grade's figures come from the RTL bench at 8.75 ns, where all twelve runs
pass bit-exact. The column headed 1.2 gives release 1.2's RTL in the same
bench at 8.75 ns, and all figures are in cycles. The locked goals read the first two as ``bench_latency_cycles``
and ``bench_cycles``.

=====================================  ================  ======  ======  ======
Figure                                 Run               Grade   1.2     Limit
=====================================  ================  ======  ======  ======
``FIGURE latency_cycles``              ``latency8k``     27,696  27,687  35,200
``FIGURE cycles``                      ``workload``      71,928  71,920  72,084
Last symbol, last carrier to result    ``workload``      6,864   6,856   7,020
Decision stalls at pass starts         ``workload``      72      43
``si_ready`` low, full queue           ``framing``       197     122
``si_ready`` low, full queue           ``backpressure``  8       0
=====================================  ================  ======  ======  ======

The workload's limit is the cycle of the last symbol's last carrier,
3 x 21,120 + 1,705 - 1, plus the 7,020 cycles that its result may take.
``si_ready`` stays high throughout ``workload`` and ``latency8k``. The other
two runs have framing errors or output backpressure, where the bench allows
``si_ready`` to fall. The 8K latency of 27,696 cycles is 242.3 us. The grade
column is release 2.1's RTL, whose first three figures equal release
2.0's. The decision stalls were counted on release 2.0's RTL. The ``si_ready``
rows count the cycles in which a carrier waits on a low ``si_ready`` with the
write queue full (``make grade-ready-low``, and for the 1.2 column the same
target with release 1.2's sources in place of the grade's). Release 2.0's
RTL gives 178 and 3.

Compact part
------------

The compact part is the 114.29 MHz grade in an outline at 75% utilization,
for a chip whose floorplan has no room for the strip. It is its own level,
``naivasha_ici_compact``, with the top module and cell ``naivasha_ici``,
the grade's RTL at its freeze, its synthesis and SDC, and locked limits of
its own. Its synthesized netlist is the grade's, byte for byte. Where it
differs from the requirements' strip, it is here: its outline, macro
arrangement, pin positions, grid, clock tree and spare grid. The
requirements' floorplan (a 4:1 strip at 53%, fixed at RTL freeze) goes on
holding for releases 1.x and 2.0.

Compact floorplan
~~~~~~~~~~~~~~~~~

The six macros stand in two facing rows of three on the same columns, with
the logic band between them. The north row, ring 0, ring 1 and ring 2 from
west to east, stands in R0 along the core's north edge; the south row,
ring 3, the decision SRAM and ring 4, stands in MX along its south edge. So
every macro's pin edge faces the band, the north row's read data merge on
one bus and the south row holds the other merge and the decision SRAM under
the engine. The neighbours keep their sides: channel estimation north, the
demapper south, the fabric west.

Each row has its signal channel of 85 um in the east gap and a narrow
channel of 30 um in the west gap, and the rows share both. The 68 ``si_*``
pins need 67 x 0.96 = 64.3 um on Metal2, and the 65 um between the halos
of an 85 um channel hold them. The narrow channels carry no signals and
have hard keep-outs from the core's edge to the halo line. In each signal
channel a hard keep-out holds the rows from the halo line to the mouth, the
20 rows at the core's edge, where a soft keep-out keeps global placement
out and the port buffers, the feed-through and a spare cluster go.

Sizes, derived from the floorplan netlist of 3,502,210 um2 (cells and
macros):

- width: the three columns, each on the 0.48 um site grid, 3 x 784.48 +
  30.08 + 85.28 = 2,468.80 um, and the core ends on the site grid at
  2,469.12 um;
- height: 3,502,210 / 0.75 / 2,469.12 = 1,891.2 um, rounded down to whole
  rows of 3.78 um, 500 rows or 1,890.00 um, for 75.05% (501 rows would give
  74.90%);
- band: 1,890.00 - 2 x 626.70 - 2 x 10 = 616.60 um between the halo lines;
- die: the strip's margins of 10.08 and 11.34 um, 2,489.28 x 1,912.68 um,
  or 4,761,196 um2 against the strip's 6,771,943 um2 (-29.7%) and the
  limit of 4,770,000 um2.

Any channel widths give nearly the same die, since the width only trades
against the band's height. The band holds the placed cells at 44.7%, against
20.6% in the strip's band.

Placement leaves the units where their connections pull them, as in the
strip. By the median of their named registers on the routed layout, the AHB
bridge, the reset synchronizers and the register file stand at the band's
west end (x 21 to 165 um), the regenerator west of the middle (664 um), the
sequencer, slicer and cancel-and-equalize stage around the middle and the
signal gap (1,451 to 1,606 um), the input writer under the north channel
(1,669 um) and the output stage east of it (2,259 um). In release 2.0 the
regenerator also stood west of the rest of the engine. The read buses
shorten: the longest path from a ring's read data
pin through its read register and merge to the merged read register is
1,662 um (ring 4), against 3,212 um in release 2.0 (``make
compact-read-bus``, pin-to-pin Manhattan length).

The ``si_start`` to ``si_ready`` feed-through cannot be registered (G5) and
has 1.49 ns between its port budgets. Its cells are placed by script in the
north channel's mouth next to the two pins, a gate of the path that also
feeds logic off the path leaves a copy at that logic, and a spare cluster
stands in the mouth. The registered signals that feed the path, and
``si_start`` on its way to the writer, have a whole cycle for the channel.

The grid is the strip's: Metal1 rails, Metal5 stripes over the logic and
across the SRAMs' Metal4 supply pins, TopMetal1 straps at 75.6 um as the
supply pins, no TopMetal2. Its strap pair is centred on the signal gap, so
one VDD and one VSS strap run through both signal channels. The clock enters
at the west edge in the band, each SRAM clock keeps its own gate and its
lead over its interface registers, and the spare clusters go in by release
2.0's stage and rule over the band.

The place stage repairs setup before it is judged, since every stream
signal crosses a channel, and global route reserves less of Metal3 (0.40 of
its tracks, against 0.5) where the two rows' buses meet at the narrow
channel's mouth (``runs/compact_placement.rst``).

Memory BIST
-----------

Release 4.1 is the compact part with a memory BIST, as its own level
``naivasha_ici_mbist``. Its top module and cell stay ``naivasha_ici``, and
it keeps the compact part's outline, rows, macro positions and every pin,
so a chip swaps one for the other in the same space. Its sources are the
grade's frozen RTL with the changes in ``eco/release_4_0`` and
``eco/release_4_1`` applied to a copy, as release 1.2's change is kept.

Test path
~~~~~~~~~

The test goes through each macro's functional port. A controller,
``ici_mbist``, drives each macro's address, write and write data registers
and their clock gates through one more mux input and one more enable term,
and each macro's read data register feeds a comparator of its own with a
sticky fail flop beside it. The test therefore covers what the function
uses: the interface registers and gates, the functional pins, the macro's
input mux and the array.

The macros' BIST ports stay tied off. Using them would leave the functional
pins and interface registers untested and add six clock pins to the tree.
Their only gain, no mux ahead of the interface registers, is measured at
placement instead. The bit mask ``A_BM`` stays tied high, as in the
function.

The controller sits in the band between the two macro rows and sends each
macro one request, the operation, the row, two data bits (the value of the
even and of the odd bits of the word) and, for the comparator, a strobe
with two expected bits, about 20 nets a macro. It has a clock gate of its
own, which is closed outside a test.

Algorithm
~~~~~~~~~

All six macros run March C- in parallel over rows 0 to 2,047, ten
operations a row:

.. code-block:: text

   up(w0)  up(r0, w1)  up(r1, w0)  down(r0, w1)  down(r1, w0)  up(r0)

The elements that March C- leaves in either order run upward. The test
runs twice, first in a solid background, where the data value v writes v to
every bit, then in a logical checkerboard, where value v at row r writes
(b + r + v) mod 2 to bit b. So in the checkerboard neighbouring bits of a
word and the same bit of consecutive rows hold opposite values.

Each macro keeps the access rule: it is clocked at most on every other edge.
With E0 the ``clk`` edge that takes the start and cycle k the cycle that ends
at edge Ek, all six macros get a request in cycles 1, 3, 5 and so on, with
no gap between elements or backgrounds, and are clocked at E2, E4 and so
on. A read requested in cycle c reaches the read data register at E(c+3),
is compared in cycle c+4, and the sticky fail flop takes the result at
E(c+4). There are 2 x 10 x 2,048 = 40,960 requests, the last in cycle
81,919, so the test ends at E81,923:

.. code-block:: text

   N = 2 backgrounds x 10 operations x 2,048 rows x 2 cycles + 3 = 81,923 cycles

At 114.29 MHz that is 0.717 ms and at 91.43 MHz 0.896 ms, within the test
program's 1 ms. ``RUNNING`` falls and ``DONE`` rises at E81,923, and
``si_ready`` is low from E0 to E81,923, so a test started in an idle block
holds ``si_ready`` low for exactly N cycles.

The read multicycle rests on the access rule during a test as well. ``make
mbist-proofs`` proves it with the controller, the input writer, the ring,
the sequencer, the cancel stages and the slicer together. The decision
writes come from the slicer itself, so the proof also shows that a decision
word left waiting at the start never meets the test.

Start
~~~~~

Firmware or the tester starts the test by writing 1 to ``MBIST.START``
(see the interface description). The register write reaches the compute
domain as a one-cycle access, and the start is taken at the edge that ends
that cycle only if in that cycle:

- ``test_mode`` is 0 and no test is running;
- no symbol is open and the write queue is empty;
- no stage of the engine, slicer or output stage holds a valid bit and no
  symbol record is held;
- the output buffer is empty, so ``so_valid`` is already low;
- no carrier is accepted;
- no ring macro has a request or an access in that cycle or the one before.

Otherwise the start is refused. ``MBIST.REFUSED`` is set and nothing else
changes. In particular a result offered against a low ``so_ready`` stays
offered, since the BIST never forces ``so_valid``.

The decision SRAM is not in the condition. The root gate can close while
the slicer's end-of-pass word pair still waits for its write slot (114.29 MHz
grade, Clock enables), and a lone register write wakes the gate only a cycle
or two before its K. So the take drops the words that wait, cancels a
decision write requested in the take's own cycle, and lets an access
registered before it clock the decision SRAM at E0 at the latest, two edges
ahead of the test's first access at E2. The test overwrites the decision
SRAM and its end clears the sequencer, so no pass reads a dropped word.

A start written into an idle block, with no carrier offered, every result
taken, ``STATUS.BUSY`` 0 and ``test_mode`` 0, is therefore always taken.

While the test runs, ``si_ready`` is low, ``STATUS.BUSY`` reads 1 and
register access goes on.

After a test
~~~~~~~~~~~~

The test overwrites both memories. At its end the ring's pointers, the
write queue, the decision copy select and the sequencer are cleared to
their reset values, so the next symbol is processed as the first after a
reset. Coefficients, ``CTRL``, the counters, the sticky ``STATUS`` bits and
``MBIST`` keep their values.

A compute reset ends a test at once and clears ``MBIST`` with every other
register. A fabric reset alone does not touch the test, which ends at the
same edge as without it. A start is refused while ``test_mode`` is 1, so
the controller never starts in shift, and every new flop is in the scan
chains.

Coverage
~~~~~~~~

March C- detects, in every macro, stuck-at faults, transition faults,
address decoder faults, and unlinked inversion, idempotent and state
coupling faults between cells of different rows in the same bit position.
The checkerboard adds faults between neighbouring bits of one word, such as
a bridge, which the solid background cannot show because both bits always
hold the same value. Each macro has its own fail bit, so a failing macro is
named.

The test does not cover:

- data retention, since there is no pause between elements;
- the bit mask inputs, which are tied high in the function;
- the BIST ports, which are tied off;
- faults between physical neighbours. The macro's two-way column mux puts
  two rows on each word line, so the logical checkerboard is a physical one
  only if the address scramble is known. The kit's datasheet for the macro
  gives a scrambling scheme (section on address calculation) whose row and
  column address bits do not fit a 2,048-word macro with a two-way column
  mux, so no claim is made for physical neighbours;
- linked faults, dynamic faults and neighbourhood pattern-sensitive faults.
