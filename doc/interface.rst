Naivasha-ICI interface
======================

Naivasha-ICI has three interfaces: the carrier stream from channel
estimation on the north edge, the result stream to the demapper on the south
edge, and a 32-bit AHB-Lite slave on the west edge. Both streams run on the
compute clock ``clk``. The AHB slave runs on the fabric clock ``hclk``, which
is asynchronous to ``clk``. The register file itself lives in the compute
domain and is reached through a request and acknowledge crossing.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Compute clock, 10.9375 ns (91.43 MHz)
   * - ``rst_n``
     - in
     - 1
     - Compute reset, active low, asserted asynchronously, released through
       a two-stage synchronizer
   * - ``hclk``
     - in
     - 1
     - Fabric clock, 20.8333 ns (48 MHz)
   * - ``hresetn``
     - in
     - 1
     - Fabric reset, active low, as ``rst_n`` but in ``hclk``
   * - ``si_valid``
     - in
     - 1
     - Carrier word offered
   * - ``si_ready``
     - out
     - 1
     - Carrier word accepted when both are high
   * - ``si_data``
     - in
     - 64
     - Carrier word (see `Carrier word`_)
   * - ``si_start``
     - in
     - 1
     - First carrier of a symbol
   * - ``si_last``
     - in
     - 1
     - Last carrier of a symbol
   * - ``so_valid``
     - out
     - 1
     - Result offered
   * - ``so_ready``
     - in
     - 1
     - Result taken when both are high
   * - ``so_i``, ``so_q``
     - out
     - 14 each
     - Equalized carrier, two's complement, 10 fraction bits
   * - ``so_csi``
     - out
     - 12
     - abs(H)^2, unsigned, 8 fraction bits
   * - ``so_start``
     - out
     - 1
     - First result of a symbol
   * - ``so_last``
     - out
     - 1
     - Last result of a symbol
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type; NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size; only 2 (word) is served
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready; an address phase is taken when it is high
   * - ``ahb_hreadyout``
     - out
     - 1
     - Slave ready
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - Test mode; bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - Scan chain outputs; 0 in functional mode

Chains 0 to 7 hold the compute-domain flops and chain 8 the fabric-domain
flops. The chains are stitched after placement, so ``scan_out`` is tied low
in the RTL and ``scan_in`` is read only by the stitched netlist.

Carrier stream
--------------

A carrier word is transferred in each ``clk`` cycle in which ``si_valid`` and
``si_ready`` are both high. Once ``si_valid`` is high, the source must keep it
high, and hold ``si_data``, ``si_start`` and ``si_last`` stable, until the
carrier is taken. ``si_ready`` may fall while ``si_valid`` is high. Note
that ``si_ready`` depends on ``si_start`` through one gate in the same cycle,
because only a start carrier waits for a free symbol record; the path from
``si_start`` to ``si_ready`` is timed within the two 4.4 ns port budgets.

Carrier word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Format
   * - 10:0
     - ``y_i``
     - Received value, two's complement, 8 fraction bits
   * - 21:11
     - ``y_q``
     - as ``y_i``
   * - 32:22
     - ``h_i``
     - Channel, two's complement, 8 fraction bits
   * - 43:33
     - ``h_q``
     - as ``h_i``
   * - 53:44
     - ``slope_i``
     - Channel slope across the symbol, two's complement, 9 fraction bits
   * - 63:54
     - ``slope_q``
     - as ``slope_i``

Framing
~~~~~~~

A symbol is the run of carriers from a carrier with ``si_start`` to the next
carrier with ``si_last``. A carrier with both flags is a symbol of one
carrier. The writer enforces the following rules, and every carrier is
accepted whether it is kept or discarded.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Outcome
   * - Carrier without ``si_start`` while no symbol is open
     - Discarded, counted in ``DISCARDED``. No error.
   * - ``si_start`` while a symbol is open (a lost last flag), also on a
       carrier that has ``si_last`` too and on the 8,192nd carrier
     - The open symbol ends at the previous carrier. The carrier with the
       flag starts the next symbol (a symbol of one carrier if it has
       ``si_last``). ``STATUS.FRAMING`` is set, ``STATUS.LENGTH`` is not.
   * - The 8,192nd carrier of a symbol arrives with neither ``si_start`` nor
       ``si_last`` (the stream is longer than any FFT size served)
     - It is kept as the symbol's last carrier. ``STATUS.FRAMING`` and
       ``STATUS.LENGTH`` are set. Carriers are discarded up to the next
       ``si_start``.
   * - ``si_last`` on a carrier
     - The symbol ends with this carrier.

A symbol therefore holds 1 to 8,192 carriers. The framing bit is never set by
a carrier that is discarded before any start. Both bits are set at the ``clk``
edge after the one that accepts the carrier that sets them.

The two framing errors need different handling. A lost last flag costs one
symbol, and the stream goes on. A cut at the 8,192nd carrier means that the
stream is longer than any FFT size the block serves, such as after a mode
change upstream or a wrong ``CTRL.FFT_SIZE``, and the block must be set up
again. ``STATUS.LENGTH`` tells them apart from release 1.2 on; firmware that
reads only ``STATUS.FRAMING`` sees the same as before.

At most four symbols are held at once, counting the one being processed. A
symbol stops being held when its last pass has read its last carrier, so its
last results may still wait in the 32-entry output buffer. A
carrier with ``si_start`` is accepted only when a symbol record is free, so
``si_ready`` stays low on such a carrier until the oldest symbol's last pass
has read all its carriers. ``si_ready`` is also low while the write queue or
the 10,240-word ring is full, and while the compute domain is in reset. Into
an empty block whose results are not taken, exactly 10,240 carriers of
symbols that fit the records are accepted before ``si_ready`` falls for lack
of ring room, provided the first symbol has more than 32 + Q carriers. A
shorter first symbol is read whole by its last pass into the output buffer,
which releases its record and ring words. Once the engine is free, a symbol
of N carriers at I iterations sends its last result within I x N + 200
cycles of its last carrier, or, for a symbol ended by a lost last flag, of
the start carrier that ends it, while ``so_ready`` stays high.

Result stream
-------------

A result is transferred in each ``clk`` cycle in which ``so_valid`` and
``so_ready`` are both high. Results leave in carrier order, one for every
carrier of every kept symbol, from the symbol's last pass. ``so_start`` marks
carrier 0 and ``so_last`` carrier N-1 of a symbol of N carriers. Once
``so_valid`` is high it stays high, with the same data, until the result is
taken. While ``so_valid`` is low, ``so_i``, ``so_q``, ``so_csi``, ``so_start``
and ``so_last`` are 0.

The arithmetic is given in the specification. Throughput is one carrier per
cycle per pass, so a symbol of N carriers at I iterations occupies the engine
for about (I+1)*N cycles. The last result of a 6,913-carrier symbol at four
iterations leaves within 35,200 cycles of its last carrier when ``so_ready``
is held high.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[11:0]``. A transfer starts in a cycle with
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` all high. IDLE and BUSY
transfers get a zero-wait OKAY. Write data is taken in the first data-phase
cycle.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - Mapped register, word size, aligned, compute domain out of reset
     - OKAY after wait states. The access crosses to ``clk`` and back, so a
       single transfer ends after 5 to 7 wait states. A transfer that
       follows another at once waits for the previous acknowledge to drop,
       and takes up to 8.
   * - Unmapped address, ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]``
       not zero
     - Two-cycle ERROR, no effect
   * - Any transfer while the compute domain is in reset
     - Two-cycle ERROR after a few wait states, no effect. The request
       crosses, and the compute side refuses it because it has not yet seen
       the request low since its reset, so ``clk`` must keep running while
       ``rst_n`` is low
   * - Compute reset asserted while the transfer waits
     - Two-cycle ERROR, or OKAY once the fabric side has seen the
       acknowledge (see `Compute reset during a transfer`_). A write has no
       effect after the reset, because the reset clears every register. A
       reset that begins and ends while the transfer still waits for the
       previous acknowledge to drop is not seen by it: its request is raised
       only after the reset, so the transfer is served then, and a write
       lands on the cleared registers. The same can happen when the internal
       reset ends less than three ``clk`` periods after the request is raised
       (see `Compute reset during a transfer`_).
   * - Address phase taken while the fabric side is in reset, which lasts
       two ``hclk`` edges after ``hresetn`` rises
     - ``ahb_hreadyout`` stays low until the internal reset ends, then a
       two-cycle ERROR, no effect
   * - Write to a read-only register
     - OKAY, no effect

``ahb_hrdata`` carries read data only in the last cycle of an OKAY read, and
is 0 in every other cycle. ``ahb_hresp`` is 1 only in the two cycles of an
ERROR response.

Compute reset during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A served transfer crosses to ``clk`` and back in fixed steps. Its address
phase is taken at ``hclk`` edge A, and the fabric side raises the request at
edge A+1. A transfer whose address phase comes within three ``hclk`` edges of
the end of the previous one raises it later, once the previous acknowledge
has dropped. The request crosses a two-flop synchronizer, and at the fourth
``clk`` edge after the raise, edge K, the register file takes the access, a
read captures its data and the acknowledge rises. The fabric side samples
the acknowledge through its own synchronizer at the next two ``hclk`` edges,
S1 and S2, answers OKAY at the edge after S2, and the transfer ends one cycle
later. A single transfer therefore waits 5 or 6 cycles, and a raise within a
flop's setup time of a ``clk`` edge can add one.

The compute reset clears the acknowledge at once. The compute side then
refuses the request, which is still raised, so the transfer ends as the
fabric side last saw the acknowledge:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - ``rst_n`` falls
     - Response
   * - Before S1
     - Two-cycle ERROR, also when K has passed. A reset that falls after the
       address phase but before the request is raised, and whose internal
       reset ends less than three ``clk`` periods after the raise, may not be
       seen by the transfer. The transfer is then served with OKAY, and a
       write lands on the cleared registers (for example, address phase at
       4,786.6 ns, ``rst_n`` low from 4,796.8 to 4,799.5 ns, raise at
       4,807.5 ns and internal release at 4,811.8 ns)
   * - Between S1 and S2
     - ERROR or OKAY, because S1 may have caught the acknowledge as it rose
   * - After S2
     - OKAY, and a read returns the value captured at K

For example, with the request raised at an ``hclk`` edge at 100 ns and
``clk`` edges at 105, 116, 127 and 138 ns, K is at 138 ns. With ``hclk`` edges
at 142 and 163 ns, a reset at 140 ns ends the transfer with ERROR and one
after 163 ns with OKAY. A synchronizer flop whose input changes at its edge
may resolve either way, so a reset within a flop's setup and hold window of
S1 or S2 may give either response.

Registers
~~~~~~~~~

Every register is in the compute domain and is cleared by the compute reset.
Unlisted addresses are unmapped, and bits outside the listed fields read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x49434920 + Q
     - [31:8] 0x494349, [7:4] version 2, [3:0] the build's Q. Releases 1.0
       and 1.1 read version 1 (0x49434910 + Q), and releases 4.0 and 4.1 read
       version 3 (0x49434930 + Q)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000094
     - [2:0] ITERATIONS (0 to 7), [5:4] FFT_SIZE (0 1K, 1 2K, 2 4K, 3 8K),
       [7:6] CONSTELLATION (0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM); other bits
       read 0
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0
     - [0] FRAMING, sticky, write 1 to clear; [1] BUSY (RO), a symbol is held
       or a result is still in the block; [2] LENGTH, sticky, write 1 to
       clear: a symbol was cut at its 8,192nd carrier (FRAMING is set
       too). Bit 2 reads 0 in releases 1.0 and 1.1
   * - 0x00C
     - ``COMMIT``
     - RW
     - 0
     - Write: [1:0] BANK, copies the shadow set into that bank. Read: [1:0]
       the bank of the last commit
   * - 0x010
     - ``SYMBOLS_IN``
     - RO
     - 0
     - [15:0] symbols started, wraps
   * - 0x014
     - ``SYMBOLS_OUT``
     - RO
     - 0
     - [15:0] results sent with ``so_last``, wraps
   * - 0x018
     - ``DISCARDED``
     - RO
     - 0
     - [15:0] carriers discarded by framing, both before any start and
       after the 8,192-carrier cut; stops at 0xFFFF
   * - 0x01C
     - ``MBIST``
     - RW
     - 0
     - Memory BIST part only (releases 4.0 and 4.1), unmapped in the other
       releases. Write: [0] START, 1 requests a memory test. Read: [0] 0,
       [1] RUNNING, [2] DONE, [3] REFUSED, [9:4] FAIL, one bit for each of
       ring SRAMs 0 to 4 and then the decision SRAM. DONE, REFUSED and FAIL are sticky and are cleared
       when a start is taken
   * - 0x020 + 4s
     - ``SHADOW[s]``
     - RW
     - 0
     - [11:0] real, [27:16] imaginary part of shadow coefficient s, for
       s from 0 to 2Q-1
   * - 0x040 + 32b + 4s
     - ``BANK[b][s]``
     - RO
     - 0
     - The committed coefficient s of bank b (b = FFT_SIZE), fields as
       ``SHADOW``

Slot s from 0 to Q-1 weights the neighbour at offset s-Q (below the carrier),
and slot s from Q to 2Q-1 the neighbour at offset s-Q+1 (above it). Slots at
and above 2Q are unmapped.

A start carrier counts in ``SYMBOLS_IN``, and ``STATUS.BUSY`` reads 1, from
the ``clk`` edge after the one that accepts it. A discarded carrier counts in
``DISCARDED`` at the edge after the one that accepts it, and ``SYMBOLS_OUT``
counts at the edge that takes the result with ``so_last``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Meeting
     - Outcome
   * - A framing error and a write of 1 to ``STATUS.FRAMING`` in one cycle
     - The bit stays set
   * - A cut at the 8,192nd carrier and a write of 1 to ``STATUS.LENGTH`` in
       one cycle
     - The bit stays set
   * - A write to ``CTRL`` in the cycle a start carrier is accepted
     - The symbol takes the old settings
   * - A ``COMMIT`` in the cycle a pass loads its working set from that bank
     - The pass takes the old set
   * - A ``COMMIT`` while a symbol that uses the bank is in flight
     - The new set takes effect from one of the symbol's later passes, and
       which one is free. Every pass uses exactly one whole set. Each pass
       loads its set when its first position reaches the band products, and
       pass 1 starts only after pass 0 has issued the last carrier, so a
       commit whose K is no later than the edge that accepts the symbol's
       last carrier is used by every pass from pass 1 on. A symbol that
       starts after the commit and after the block has gone idle
       (``STATUS.BUSY`` 0) uses the new set throughout
   * - A counter increment or status change at the edge K of a read
     - The read returns the values from before edge K
   * - A ring write and an engine read on one SRAM in one cycle
     - The read goes first; the write waits in the four-entry write queue
   * - Decision reads and writes on the decision SRAM
     - A fixed schedule; a later pass never reads a decision word before the
       previous pass has written it
   * - A memory test start in the cycle a carrier is accepted (release
       4.0)
     - The start is refused and ``MBIST.REFUSED`` is set. The carrier is
       taken as usual
   * - A start while results wait behind a low ``so_ready``
     - Refused. The offered result stays on the port
   * - A start while a test is running
     - Refused. The running test goes on unchanged
   * - A compute reset during a test
     - The test ends at once and ``MBIST`` reads 0
   * - A fabric reset during a test
     - The test goes on and ends at the same edge
   * - A ``COMMIT`` during a test
     - The bank is copied as outside a test, since the coefficients are not
       kept in the SRAMs
   * - A ``CTRL`` write during a test
     - The new settings hold for the next symbol

Resets
------

Each reset acts on its own domain alone.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n``
     - Clears the ring, the symbol records, the engine, the output buffer and
       every register. While it is low and for two ``clk`` edges after it
       rises, ``si_ready`` and ``so_valid`` are low and AHB transfers end
       with ERROR. Symbols in flight are lost; the stream source and the
       demapper must restart at a symbol boundary. The fabric side keeps
       running.
   * - ``hresetn``
     - Clears the AHB slave state. A write in flight lands whole or not at
       all, because the address and data hold registers have no reset and
       load only when a request is raised. The compute domain, both streams
       and the registers are unaffected.

After either reset, a transfer that starts in the first cycle after the
internal reset ends is served normally; it may wait a few extra cycles while
an acknowledge from before the reset drops. After a compute reset, the refusal
of a request seen during the reset takes a synchronizer to reach the fabric
side, so a transfer taken within four ``hclk`` edges after the compute
domain's internal reset ends, two ``clk`` edges after ``rst_n`` rises, may
still end with ERROR, with no effect; later ones are served. ``si_ready``
rises after the third ``clk`` edge that follows the rise of ``rst_n``, so a
carrier offered through the reset is taken at the fourth edge. ``STATUS.BUSY``
falls within 200 cycles of the last result's transfer. A transfer in its data
phase when ``hresetn`` falls ends at once with ``ahb_hreadyout`` high and
``ahb_hresp`` 0; the master is in the same reset and discards it.

The bridge's handshake assumes that ``hclk`` is at most 55 MHz while ``clk``
runs at 91.43 MHz, so that the compute side sees every low phase of the
request. ``hclk`` may stop while no transfer is in its address or data phase,
and the block works on when the clock returns. The flops that record an
address phase during the fabric reset have no reset. The record holds
``ahb_hreadyout`` low for at most two cycles, which covers the two edges by
which the internal reset trails ``hresetn``, so ``ahb_hreadyout`` is high
during the rest of a reset as AHB-Lite requires. An address phase caught at
the edge where ``hresetn`` falls is dropped this way, and so is a record that
comes up set at power-up, provided ``hresetn`` is low for at least two
``hclk`` cycles.

In test mode (``test_mode`` 1) the reset synchronizers pass ``rst_n`` and
``hresetn`` straight through, and every clock gate passes the clock while
``scan_en`` is 1.

114.29 MHz grade
----------------

Release 2.0, the 114.29 MHz grade (level ``naivasha_ici_114``), has the ports,
registers, framing rules and arithmetic of release 1.2, and everything in
this document holds for it except what the table lists.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - Grade
   * - ``clk``
     - 10.9375 ns (91.43 MHz)
     - 8.75 ns (114.29 MHz)
   * - Stream input and output delays
     - 4.4 ns
     - 3.5 ns
   * - ``ID``
     - 0x49434922
     - 0x49434922
   * - Pipeline depth from issue to output (cycles)
     - 13
     - 14
   * - Last result of the 6,913-carrier 8K symbol at four iterations after
       its last carrier
     - 27,687 cycles
     - 27,696 cycles (242.3 us)
   * - Cycles with ``si_ready`` low from a full write queue, ``framing`` run
     - 122
     - 197
   * - The same, ``backpressure`` run
     - 0
     - 8

The path from ``si_start`` to ``si_ready`` is timed within the two 3.5 ns
port budgets. ``hclk`` must still be at most 55 MHz (see Resets).

``ID`` reads release 1.2's value, version 2, because the testbench
checks it whole. Software therefore cannot tell the grades apart by ``ID``
and must rely on the chip's own identification, such as a chip-level
register.

The bounds in cycles are release 1.2's, and the 8K case, 9 cycles longer,
stays within 35,200. Inside the block a ring write also waits while the
engine reads its SRAM and a cycle after any access to it, and reads never
wait for the writer. With ``so_ready`` high and clean framing, ``workload``
and ``latency8k`` keep ``si_ready`` high throughout.
Under output backpressure or framing errors the write queue fills more often,
and ``si_ready`` falls for a few more cycles, as the table shows for the
testbench at 8.75 ns.
