Naivasha-ICI chip integration
=============================

Naivasha-ICI is hardened flat as one block, ``naivasha_ici``, and the chip
places it as a hard macro between channel estimation on the north side and
the demapper on the south side. The chip sees the block through the views
below: an abstract for placement and routing, a timing model for each corner,
parasitics for flat timing, the netlist and the layout. Ports, registers and
behaviour are given in the interface document, and this document covers what
the chip must provide around the block.

The figures here were read from the release 1.2 run of ``make signoff``
(``runs/release.rst``), from the report that ``make views`` writes (``reports/views.txt`` in the build
folder), from the views themselves and from the files named in each section.
A new layout moves pin positions and timing a little, so the views of the
layout that is handed over always win over this text.

Release 1.2
-----------

Release 1.2 changes the metal and via layers of release 1.1 and nothing
else. It adds one status bit and moves the version, made from 15 of the
spare cells (``runs/status_length.rst``).

Firmware sees ``STATUS[2]`` ``LENGTH``, sticky and write 1 to clear, which
is set when a symbol is cut at its 8,192nd carrier. The stream is then longer
than any FFT size the block serves, and the block must be set up again. A
lost last flag still sets ``FRAMING`` alone, and the cut sets both, so
firmware that reads only ``FRAMING`` sees what it saw before. ``ID`` reads
0x49434922 (version 2 in ``ID[7:4]``, Q = 2 in ``ID[3:0]``), against
0x49434912 in releases 1.0 and 1.1.

The chip must take these views again: the GDS, whose changes are all in the
metal and via layers (the base layers compare equal to release 1.1's, mask
by mask), the netlist, the three Liberty models and the three SPEF files.
The spare list now marks the cells in use. The LEF, both SDC files and the
scan chain description are byte for byte release 1.1's, so the outline,
pins, antenna figures, constraints and test program stay as they are. The
new register ``u_regfile.length`` is the spare flop ``spare_c16_dff0``, a
plain reset flop that is not scanned: the chains still hold 5,024 flops and
the test program does not reach this one.

114.29 MHz grade
----------------

Release 2.0 is a faster grade of the block for demodulators that serve
10 MHz DVB-T2 channels. It is the level ``naivasha_ici_114``, and its cell
and top module are still ``naivasha_ici``. The grade drops into release
1.2's slot. Its outline, ports, pin positions and pin order are release
1.2's, and the grade's sign-off holds them to release 1.2's final layout.
Function and registers are release 1.2's too. The figures in this section
come from the grade's release run (``runs/grade_release.rst``).

Both grades carry the cell name ``naivasha_ici``, so a chip holds one grade
at a time. A chip swaps grades by swapping the whole set of views. The
grade's views are named ``naivasha_ici_114*`` (for example
``naivasha_ici_114_slow_1p08V_125C.lib``) and are written by ``make
grade-views`` into ``build/naivasha_ici_114/views/``, so the two sets cannot
be mixed up in a file list. ``runs/release_2_0_manifest.txt`` gives each
grade view's size and SHA-256. Everything under Views below holds for the
grade's set, with the grade's figures.

The grade's views passed the same read-back checks as release 1.2's. One
run (the release run, identical in every byte to the manifest) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - Minimum period of ``clk`` (ns)
     - 8.078
     - 5.097
     - 3.372
   * - Minimum period of ``hclk`` (ns)
     - 4.411
     - 2.934
     - 2.106
   * - Largest clock to ``so_valid`` in the tables (ns)
     - 5.995
     - 3.771
     - 2.472
   * - Block setup slack when the model was written (ns)
     - 0.327
     - 0.756
     - 1.005
   * - Block hold slack when the model was written (ns)
     - 0.287
     - 0.174
     - 0.083

Each model has 222 pins and 472 arcs, as release 1.2's, and the outline's
area. The SPEF files hold 42,287 nets. The func SDC read back at the slow
corner gives 0.290 ns of setup slack and 0.287 ns of hold slack. The chain
description holds all 5,048 scan flops in nine chains, ``STATUS.LENGTH``
among them.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.2
     - Grade
   * - ``clk`` period
     - 10.9375 ns (91.43 MHz)
     - 8.75 ns (114.29 MHz)
   * - ``clk`` setup uncertainty
     - 0.33 ns
     - 0.2625 ns
   * - Stream input and output delays (``si_*``, ``so_*``)
     - 4.4 ns
     - 3.5 ns
   * - ``hclk``, AHB delays, scan shift
     - 20.8333 ns, 10.4 ns, 40 ns
     - unchanged

The chip must meet the 3.5 ns stream budgets at the block's pins. Port
budgets follow the clock tree, as under Port timing.

The only path through the block runs from ``si_start`` to ``si_ready``,
since only a start carrier waits for a free symbol record (interface
document, Carrier stream). It passes five cells, the two port buffers among
them. Its budget is what the two
3.5 ns port delays leave of the period, 1.49 ns after uncertainty, against
1.81 ns in release 1.2. On the routed layout at the slow corner it takes
0.93 ns from the pin to the pin, 0.33 ns of which is a hold delay cell on
``si_start``, with 0.31 ns of slack (``make grade-paths``). The neighbours
must not add logic between this pair of pins in the same cycle.

Input throttle
~~~~~~~~~~~~~~

Each SRAM is accessed at most on every other edge in the grade, so a ring
write waits while the engine reads its SRAM and a cycle after any access to
it. Reads never wait for the writer. With ``so_ready`` high and clean
framing, ``si_ready`` stays high throughout the testbench's ``workload`` and
``latency8k`` runs. It can fall for up to three cycles at a time when a
symbol follows another back to back while the engine reads an earlier
symbol, in a later pass or in pass 0 of a symbol stored while the engine was
busy (specification, 114.29 MHz grade, Access scheduling). Under output
backpressure or framing errors the write queue fills more often, and
``si_ready`` falls for a few more cycles than in release 1.2: 197 against
122 cycles in the ``framing`` run, 8 against 0 in the ``backpressure`` run.
Channel estimation must hold its carrier while ``si_ready`` is low, as it
must in release 1.2.

Identification
~~~~~~~~~~~~~~

``ID`` reads 0x49434922 in both grades, since the testbench checks it
whole. Software therefore cannot tell the grades apart by ``ID``. The chip
needs its own identification for that, for example a chip-level register
that firmware reads.

``STATUS.LENGTH`` is an ordinary register in the grade, so it is on the scan
chains and the test program reaches it. In release 1.2 it is the spare flop
``spare_c16_dff0`` off the chains (see Scan), so the grade's chain
description differs.

Spares of the grade
~~~~~~~~~~~~~~~~~~~

The grade carries 812 spare cells in 58 clusters of release 1.1's 14-cell
mix, and every logic cell lies within 150 um of a cluster (142 um at most).
They are placed by the flow before the clock tree. Each spare flop's clock
pin is on ``clk_active``, the root gate's clock, on a leaf that the tree
balanced. Its other inputs are tied low, so it is held in reset and its
output is open. A fix that needs a register under the root gate therefore
rewires only the flop's data, reset and output in metal, and its clock is
already timed. A register under another gate, such as a unit's pipeline
gate, still needs a leaf of that gate with a free load.
``naivasha_ici_114_spares.txt`` gives each spare's cell, cluster, place and
use, then for each cluster the leaf of its spare flops and the nearest
``clk_active`` leaf with a free load, with driver, gate, loads and
distance, and the nearest free leaf of each clock port. The chip team makes
a fix with ``flow/metal_eco.tcl`` as under Spare cells, from the grade's final
database (``make grade-metal-trial`` shows how). A trial of such a fix made
``spare_c00_dff0`` a copy of a register file register in four nets of metal,
kept the clock tree unchanged and passed the sign-off checks that a fix
needs (``runs/grade_metal_trial.rst``).

Power of the grade
~~~~~~~~~~~~~~~~~~

``make grade-power`` measures the grade at 114.29 MHz as under Power, on
the routed layout with spares, at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Load
     - Power (mW)
     - Against full
     - Limit
   * - Full
     - 11.007
     - 100%
     -
   * - Partial
     - 2.159
     - 19.6%
     - 40%
   * - Idle
     - 0.479
     - 4.4%
     - 15%, and 12 pJ a cycle (4.20 pJ)

The spares' clocked flops and their tree add about 0.5 mW at full load and
nothing in idle. Sign-off's ``power_mw`` for the grade is 15.507 mW over the
whole ``workload`` test with the SRAMs, whose share of 0.237 mW is
understated as described under SRAM power. Counted access by access, the
SRAMs add 8.556 mW at full load, 2.753 mW at partial load and 0.0095 mW in
idle to the table above, a correction of the power analysis's 0.178 mW at
full load. As for release 1.1, most of the gap lies in the flops, where
sign-off counts 2.56 mW more than the power check and the cause is not
known. With every window's flop power raised by sign-off's factor, idle
stays at most 4.95% of full load, partial 24.0% and the idle energy 4.77 pJ
a cycle (``runs/power_figures_grade.rst``).

Compact part
------------

Release 3.0 is the 114.29 MHz grade in a compact outline, for a chip whose
floorplan has no room for the strip. It is the level
``naivasha_ici_compact``; its cell and top module are ``naivasha_ici``, and
its synthesized netlist, function, registers, ``ID``, clocks and port
budgets are the grade's. What differs is the outline, the macro
arrangement, the pin positions, the grid, the clock tree and the spare
grid. The figures in this section come from the compact part's release run
(``runs/compact_release.rst``), whose views equal
``runs/release_3_0_manifest.txt``.

All three parts carry the cell name ``naivasha_ici``, so a chip holds one
part at a time and swaps parts by swapping the whole set of views. The
compact part's views are named ``naivasha_ici_compact*`` and written by
``make compact-views`` into ``build/naivasha_ici_compact/views/``.
``ID`` reads 0x49434922 in all of them, so software cannot tell the parts
apart by it.

Outline and pins of the compact part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 2,489.28 x 1,912.68 um (4,761,196 um2), the core 2,469.12 x
1,890.00 um from (10.08, 11.34). The six SRAMs stand in two rows of three
on the same columns (x 10.08, 824.64 and 1,694.40 um): ring 0, ring 1 and
ring 2 in R0 along the north edge from y 1,274.64 um, ring 3, the decision
SRAM and ring 4 in MX along the south edge from y 11.34 um. The logic band
runs between them, 616.60 um between the halo lines (648.04 to 1,264.64
um). The signal channels lie in the east gap of both rows, 1,609.12 to
1,694.40 um.

.. list-table::
   :header-rows: 1
   :widths: 20 18 14 48

   * - Edge
     - Ports
     - Layer
     - Span of the pins' centres (from the LEF view)
   * - North, over the signal channel
     - 68 ``si_*``
     - Metal2
     - x 1,619.90 to 1,684.22 um
   * - South, over the signal channel
     - 44 ``so_*``
     - Metal2
     - x 1,642.94 to 1,684.22 um
   * - West, along the band
     - 110: AHB, clocks, resets, scan
     - Metal3
     - y 647.96 to 1,264.52 um

The neighbours keep their sides: channel estimation north, the demapper
south, the fabric west. Each stream's pins are gathered within 65 um, so
the chip's channels to them are narrow, and the chip must leave the north
and south edges over the signal channel free for them. The LEF gives each
pin's place; its antenna figures are written as in Antennas below.

Grid and feed points of the compact part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the strip's: Metal1 rails, Metal5 stripes over the logic and
across the SRAMs' Metal4 supply pins, and TopMetal1 straps 2.2 um wide at a
pitch of 75.6 um as the block's supply pins, 33 for VDD from x 44.16 to
2,463.36 um and 32 for VSS from x 81.96 to 2,425.56 um (centres). One VDD
strap (x 1,631.76 um) and one VSS strap (x 1,669.56 um) run through the
signal channels and feed their rows. TopMetal2 is the chip's. Sign-off's IR
figure assumes a chip TopMetal2 grid of 400 um pitch feeding the straps
where it crosses them: VDD at y 250, 650, 1,050, 1,450 and 1,850 um, VSS at
450, 850, 1,250 and 1,650 um, 293 points in all, generated from the routed
DEF into ``signoff/naivasha_ici_compact.sources.toml``.

Clocks, port budgets and the feed-through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clocks and budgets are the grade's: ``clk`` 8.75 ns with 0.2625 ns setup
uncertainty, stream delays of 3.5 ns, ``hclk`` 20.8333 ns with AHB delays of
10.4 ns, scan shift at 40 ns. The clock enters at the west edge in the band.
The compact part's timing was closed and signed off at 8.75 ns only. It was
not timed with the 91.43 MHz part's constraints, and these notes make no
claim for that clock.

The ``si_start`` to ``si_ready`` feed-through has 1.49 ns between its port
budgets. It passes three cells, all in the north channel's mouth within
30 um of the spare cluster ``spare_c04``: the input buffer, one ``a21oi``
and the output cell, which hold repair made a delay cell. On the routed
layout at the slow corner it takes 0.95 ns from pin to pin, 0.72 ns of it in
that delay cell, with 0.30 ns of slack (``make compact-paths``), against
0.31 ns in release 2.0. The neighbours must not add
logic between this pair of pins in the same cycle.

The compact part's views passed the same read-back checks as the grade's:

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - Minimum period of ``clk`` (ns)
     - 8.319
     - 5.243
     - 3.446
   * - Minimum period of ``hclk`` (ns)
     - 3.720
     - 2.500
     - 1.822
   * - Largest clock to ``so_valid`` in the tables (ns)
     - 5.711
     - 3.597
     - 2.348
   * - Block setup slack when the model was written (ns)
     - 0.369
     - 0.792
     - 1.021
   * - Block hold slack when the model was written (ns)
     - 0.235
     - 0.146
     - 0.078

Each model has 222 pins and 472 arcs, and the outline's area. The SPEF
files hold 41,589 nets. The func SDC read back at the slow corner gives
0.282 ns of setup slack and 0.235 ns of hold slack. The chain description
holds all 5,048 scan flops in nine chains.

Spares and power of the compact part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact part carries 644 spare cells in 46 clusters of the grade's
14-cell mix, placed by the grade's stage and rule: every logic cell within
150 um of a cluster (137.5 um at most on the routed layout), each cluster's
flops on ``clk_active``, and one cluster (``spare_c04``) in the north
channel's mouth beside the feed-through. ``naivasha_ici_compact_spares.txt``
lists them as the grade's list does.

``make compact-power`` at the typical corner, 114.29 MHz, on the routed
layout with spares:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Load
     - Power (mW)
     - Against full
     - Limit
   * - Full
     - 10.464
     - 100%
     -
   * - Partial
     - 1.939
     - 18.5%
     - 40%
   * - Idle
     - 0.375
     - 3.6%
     - 15%, and 12 pJ a cycle (3.28 pJ)

The six SRAMs are not in this table. Counted access by access they add the
grade's 8.556, 2.753 and 0.0095 mW, a correction of the power analysis's
0.177 mW at full load (see SRAM power).

Memory BIST part
----------------

Release 4.1 is the compact part with a memory BIST, the level
``naivasha_ici_mbist``. Its cell and top module stay ``naivasha_ici``, and
its outline, rows, macro positions, every pin and the grid are release
3.0's, so a chip swaps the two parts in the same space by swapping the whole
set of views. Clocks, port budgets, the feed-through and the streams are
those of the compact part above. The views are named
``naivasha_ici_mbist*`` and written by ``make mbist-views`` into
``build/naivasha_ici_mbist/views/``. ``ID`` reads 0x49434932 (version 3),
so software can tell this part from the others, which read 0x49434922.

The test writes and reads all six SRAMs through their functional ports,
March C- in a solid and then in a checkerboard background (specification,
Memory BIST). The tester or firmware runs it as follows:

#. Let the block go idle: no carrier offered, every result taken and
   ``STATUS.BUSY`` 0.
#. Write 1 to ``MBIST`` (0x01C).
#. Read ``MBIST`` until ``DONE`` (bit 2) is 1. ``RUNNING`` (bit 1) reads 1
   meanwhile, and ``si_ready`` stays low.
#. Read ``FAIL`` (bits 9:4). A 1 names a failing macro: bits 4 to 8 the ring
   SRAMs 0 to 4 and bit 9 the decision SRAM.

The start is taken whenever the block is idle in this sense, also after a
symbol's end has let the root gate close, and the write to ``MBIST`` need
not follow any other register access. If ``REFUSED`` (bit 3) reads 1
instead, the block was not idle and nothing was started. The test takes 81,923 ``clk`` cycles from the edge that takes
the start to ``DONE``, 0.717 ms at 114.29 MHz and 0.896 ms at 91.43 MHz.
Register access goes on during the test. At its end the ring and sequencer
pointers are cleared and the next symbol is processed as the first after a
reset, while coefficients, ``CTRL``, the counters and the sticky status bits
keep their values. The SRAM contents are lost. A compute reset ends a test
at once, and a start is refused while ``test_mode`` is 1.

The test finds stuck-at, transition and address decoder faults, coupling
faults between cells of different rows in the same bit, and faults between
neighbouring bits of one word, such as a bridge, which only the
checkerboard shows. It does not test retention, the bit-mask inputs, the
macros' own BIST ports (tied off) or faults between physical neighbours, for
which the macro's address scramble is not known.

In the test every macro is accessed on every other ``clk`` edge, half reads
and half writes, so the six SRAMs draw 47.6 mW by their access counts at
114.29 MHz (7.94 mW a macro), against 8.56 mW at full load. The chip's
supply and the test program must allow for it. The whole block's power and
static drop in the test are given in the README's Release 4.1 section.

When a compute reset is released while the fabric side has never been
reset, a request left by the fabric side's unknown state can reach the
register file as a write, and so can start a test, which holds
``si_ready`` low until it ends. The four-state check shows this as an
unknown ``si_ready`` after a compute reset alone (see the README). A chip
that releases ``rst_n`` before ``hresetn`` has ever acted should apply a
compute reset again once the fabric reset is over.

Views
-----

``make views`` builds the routed block if needed and writes the views into
``build/naivasha_ici/views/``. Every view comes from the final database of
release 1.2, which is release 1.1's routed database (release 1.0's with the
spare cells) with the metal-only change. ``make views RELEASE=1.1`` writes
release 1.1's.
The Liberty files are written by the router's timing model
command, each in a session of its own with only that corner's libraries and
parasitics loaded. With several corners in one session the faster models get
some of the slow corner's figures (a fast model written that way showed the
slow minimum period of 10.20 ns). The models are also written from a copy of
the constraints without ``set_driving_cell``, because the driving cell would
otherwise be counted into every input arc.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``naivasha_ici.lef``
     - Abstract with every port, the supply pins, obstructions and the
       antenna figures of the signal pins
   * - ``naivasha_ici_slow_1p08V_125C.lib``
     - Timing model at 1.08 V and 125 C, with max RC
   * - ``naivasha_ici_typ_1p20V_25C.lib``
     - Timing model at 1.20 V and 25 C, with nominal RC
   * - ``naivasha_ici_fast_1p32V_m40C.lib``
     - Timing model at 1.32 V and -40 C, with min RC
   * - ``naivasha_ici_CORNER.spef``
     - Parasitics of every routed net for the same three corners
   * - ``naivasha_ici.v``
     - Final netlist, without fill cells
   * - ``naivasha_ici.gds``
     - Layout with the kit's cell and SRAM layouts merged in
   * - ``naivasha_ici_func.sdc``
     - Constraints of the functional mode as the timer holds them
   * - ``naivasha_ici_shift.sdc``
     - Constraints of scan shift, with both clocks at 40 ns
   * - ``naivasha_ici_chains.txt``
     - The scan chains, their ports, clocks and flop order (see Scan)
   * - ``naivasha_ici_spares.txt``
     - The spare cells with their cluster, place and use, and the nearest
       clock leaf with a free load for each cluster (see Spare cells)
   * - ``naivasha_ici_manifest.txt``
     - Size and SHA-256 of every other view

The kit characterizes the SRAM's fast view at -55 C, and the fast model uses
it with the cells at -40 C.

All three SPEF files come from one extraction with the platform's rules,
which are nominal only. The kit's max and min rule sets give about 11% more
and less wire capacitance than its nominal set, so the slow and fast files
carry the same extraction with the capacitance unit scaled by 1.12 and 0.88,
as the block's sign-off does. Resistance is the same in all three. Note that
the kit's rule sets give about 2.6 times the platform's wire capacitance on
this layout (1,141 against 442 pF in total at nominal), and the block is
timed and signed off with the platform's rules.

The target then reads each view back in a new session and fails if a check
fails. The LEF must hold every port of the block with its direction, the
supply pins only on TopMetal1 and the block's exact outline. Its antenna
figures are read back through the LEF reader (see Antennas below). Each Liberty file
must parse, hold every signal port with its direction, carry setup, hold and
clock-to-output arcs for both clocks, and match its corner's voltage and
temperature. Both clocks' minimum periods and the clock-to-output of
``so_valid`` must fall from slow to typical to fast. Each SDC must define both
clocks and give every scan port a ``-max`` delay, and it must hold
``scan_en`` and ``test_mode`` at 0 in the func file and at 1 in the shift
file. The SPEF files are read
back by the sessions that write the models and the SDC. The netlist and the
GDS are copies of the final ones and are not checked again, beyond the
manifest. One run gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - Pins
     - 222
     - 222
     - 222
   * - Arcs (122 setup, 120 hold, 220 clock to output, 2 combinational,
       8 on the clock pins)
     - 472
     - 472
     - 472
   * - Minimum period of ``clk`` (ns)
     - 9.898
     - 6.212
     - 4.092
   * - Minimum period of ``hclk`` (ns)
     - 4.666
     - 3.071
     - 2.181
   * - Largest clock to ``so_valid`` in the tables (ns)
     - 7.830
     - 4.810
     - 3.030
   * - Block setup slack when the model was written, without the input
       drivers (ns)
     - 0.600
     - 1.067
     - 1.333
   * - Block hold slack when the model was written (ns)
     - 0.216
     - 0.136
     - 0.068

The SPEF files hold 41,588 nets. The func SDC read back at the slow corner
gives a setup slack of 0.566 ns, with the drivers, and a hold slack of
0.254 ns. The Liberty area is the outline's, 6,771,943 um2. The model as
written gave the sum of the instances' areas (6,323,636 um2 in release 1.0),
which would count the block about 7% low in the chip's area report, so the
target sets the outline's area and the read-back check requires it. OpenROAD's ``read_lef`` and ``read_liberty`` read the
LEF and all three models as well, which we tried once by hand.

The models are written in the functional mode, so a few ports carry no arcs.
``scan_en`` and ``test_mode`` are held at 0, and ``scan_out`` is then
constant, so these 11 ports have none. ``ahb_htrans[0]``,
``ahb_hwdata[15:12]`` and ``ahb_hwdata[31:28]`` are not read by the block. The
only path through the block runs from ``si_start`` to ``si_ready``, as the
interface document describes under Carrier stream. ``ahb_hrdata`` has
clock-to-output arcs from both clocks, because the read data register runs on
``clk`` and is held stable while the fabric side drives it. The model leaves
out exceptions with ``-to``, so the chip must bound that crossing as the
block's SDC does, to one ``hclk`` period with no hold check. These models do
not cover scan shift, so the chip times shift flat, with the netlist, the
SPEF files and ``naivasha_ici_shift.sdc``.

The manifest gives every other file of the views folder with its size in
bytes and SHA-256, one file a line. The target writes it last, reads it back
and fails if a view is missing from it or no longer matches it. No view
carries a date, so a rebuild from the same commit at the same thread count
should give the same bytes, and
``python3 scripts/view_manifest.py compare OURS THEIRS`` lists the files
that differ between two manifests. For example, the layout of 3d20dcb
rebuilt at four threads gave the same netlist, LEF, Liberty, SPEF and func
SDC as its release at eight threads. Only the GDS differed, because the GDS
still carried its write time then.

Outline and pins
----------------

The outline is 5,162.88 by 1,311.66 um, from the LEF's ``SIZE`` and the DEF's
``DIEAREA``. The abstract blocks Metal1 to TopMetal1 over the whole outline,
since signals and straps use all of them, so the chip routes across the block
on TopMetal2 only. Every signal pin is 0.20 um wide and reaches 0.72 um into
the block from the edge. No pin is on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 44 28

   * - Edge
     - Layer
     - Pins
     - Ports
     - Position of the pins
   * - North
     - Metal2
     - 68
     - ``si_valid``, ``si_ready``, ``si_data[63:0]``, ``si_start``,
       ``si_last``
     - x from 1,925.18 to 2,481.02 um
   * - South
     - Metal2
     - 44
     - ``so_valid``, ``so_ready``, ``so_i``, ``so_q``, ``so_csi``,
       ``so_start``, ``so_last``
     - x from 2,567.42 to 2,608.70 um
   * - West
     - Metal3
     - 110
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, the AHB ports, ``scan_en``,
       ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - y from 2.00 to 1,309.04 um

The block is placed as drawn (R0) or mirrored about its vertical axis (MY).
Both keep the stream pins facing channel estimation and the demapper and the
TopMetal1 straps running north to south under an east-west TopMetal2 grid,
which the IR analysis assumed. MY moves the AHB, clock, reset and scan pins
to the east edge. Rotations and MX are not allowed, because they would turn
the straps or swap the stream edges.

The south pins leave through the centre channel between ring 2 and the
decision SRAM, inside its 10 um halos. The layout flow places the pins
within these ranges, so the chip takes them from the LEF of the layout that
it receives.

Antennas
--------

Every signal pin of the LEF carries the gate or diffusion area that it
reaches inside the block, so that the chip's router can judge antennas on
nets that cross the edge. ``scripts/lef_antenna.py`` adds these figures to
the router's abstract from the final DEF and the kit's cell and SRAM LEF. An
input gets the summed ``ANTENNAGATEAREA`` of every cell input on its net,
under ``ANTENNAMODEL OXIDE1``. An output gets the ``ANTENNADIFFAREA`` of its
driver and of any antenna diode on the net. A cell pin with figures on
several layers counts with its smallest, which is the cautious side for both.

Each figure names the layer at which the cells join the pin, because a gate
is only connected to the pin once every layer of the wire between them has
been made. The script reads the routed wiring of the port's net from the DEF
(its segments, patches and vias) together with the placed pin shapes of its
cells. For each cell it takes the path from the port whose highest layer is
lowest, and that layer is where the cell joins. For example ``hclk`` enters
on Metal3 and its wire climbs to Metal5 on the way to the root clock buffer,
so its 0.9672 um2 of gate are given on Metal5. A chip wire on Metal3 or
Metal4 then sees no gate of the block, which is what the wafer sees too.

Where the cells of one port join at different layers, the pin carries one
figure per such layer, each holding all the area joined by that layer. This
is the form that the kit's SRAM LEF uses as well. An input whose net reaches
one buffer on Metal3 and a second one only over Metal4 would get::

    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    ANTENNAGATEAREA 0.426400 LAYER Metal4 ;

The chip's antenna check rates a wire against the figure of the highest
named layer at or below its own, here 0.2132 um2 for Metal3 and 0.4264 um2
for Metal4 and above. In the current layout the router's timing repair has
split the net of ``test_mode`` between ``rebuffer2116`` and
``rebuffer2117``. Both join on Metal3, so that pin has a single figure of
0.4264 um2, and every other port's net reaches one cell.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Pins
     - Figure
     - Range (um2)
   * - 126 inputs
     - gate area
     - 0.1092 to 0.9672
   * - 87 outputs
     - diffusion area
     - 0.6324 to 0.7086
   * - ``ahb_htrans[0]``, ``ahb_hwdata[15:12]``, ``ahb_hwdata[31:28]``
     - none, they reach no cell
     -

No antenna diode sits on a port's net in this layout. Our router writes
gate and diffusion areas into its abstract as well, and the script stops
unless each of them equals its own figure on the same layer. The partial
metal areas and ratios of the router's abstract are kept as written.

The script fails on an unreadable LEF or DEF, on a signal pin of the
abstract with no port net in the DEF and on a port with no pin, on a cell of
a port's net that no LEF holds or whose pin has no figure, and on an input
that reaches cells but no gate or an output with no diffusion. It also fails
on port wiring that it cannot read and on a cell pin of a port's net that
the wiring does not reach. The read-back then requires a diffusion area on
every output, a gate area on every input that reaches a cell and none on an
input that reaches no cell, and every figure on the pin's own layer or
above. A pin's figures must grow from layer to layer, and the highest one
must equal the summed area of the cell pins on the port's net, as the final
database and the cell LEF give them.

Supplies
--------

The block's supply pins are its TopMetal1 straps, which run north to south
over the whole height (y from about 11 to 1,301 um). Each strap is 2.2 um
wide, and the straps of each net repeat every 75.6 um with VDD and VSS
alternating 37.8 um apart. The LEF has 68 VDD straps, from x = 66.96 to
5,132.16 um, and 67 VSS straps, from x = 104.76 to 5,094.36 um (strap
centres). TopMetal2 belongs to the chip, which joins the straps from its own
TopMetal2 grid with TopVia2.

The block's static drop was analysed with feed points where an assumed chip
TopMetal2 grid of 400 um pitch crosses the straps. That grid runs east to
west with one VDD and one VSS strap per 400 um, VDD first at y = 250 um and
each VSS strap 200 um above its VDD strap. This gives 204 VDD points (at
y = 250, 650 and 1,050 um) and 201 VSS points (at y = 450, 850 and 1,250 um).
``scripts/power_sources.py`` generates them from the routed DEF into
``signoff/naivasha_ici.sources.toml``, and the pitch and the first VDD strap
are set in that script.

The requirement is a static drop of at most 3% per rail. In a hierarchy the
drops of the levels add, so that budget is shared between the chip and the
block. For example, a chip grid that drops 1% on the way to the feed points
leaves the block 2%. A chip grid with another pitch or position needs the
block's drop checked again with its real crossing points.

The release run measured a worst static drop of 0.03% on VDD and 0.03% on
VSS inside the block with those feed points, at about 12 mW on each net, so
the chip's grid has 2.97% of the 3% per rail up to the feed points. That
power holds the SRAMs at the power analysis's understated figure (see SRAM
power), so the drop at their supply pins is computed with too small a
current.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Port
     - Period
     - Notes
   * - ``clk``
     - 10.9375 ns
     - Compute clock, 91.43 MHz, asynchronous to ``hclk``
   * - ``hclk``
     - 20.8333 ns
     - Fabric clock, 48 MHz. At most 55 MHz, because the bridge's handshake
       needs the compute side to see every low phase of its request
       (interface document, Resets)

Both clocks enter on the west edge (``clk`` at y = 1,057.98 um and ``hclk``
at y = 1,026.06 um in this layout), and each port drives the root buffer of
the block's own tree. Behind it, the compute root clock gate
(``u_gate_compute``) stops the whole compute tree while no carrier, result or
register access is in the block, and for two cycles after. Its enable
includes ``si_valid``, so ``si_valid`` reaches the gate within the stream
input budget.

The models give the clock insertion delay as clock tree paths. At the
smallest input transition they are:

.. list-table::
   :header-rows: 1

   * - Clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk``, earliest to latest sink
     - 1.98 to 3.37
     - 1.21 to 2.06
     - 0.75 to 1.29
   * - ``hclk``
     - 0.59 to 0.61
     - 0.37 to 0.37
     - 0.24 to 0.25

The earliest ``clk`` sinks are the SRAM clock pins, which the tree sets about
1 ns ahead of their interface registers (specification, Floorplan). The
chip's tree should allow for these latencies, since the block's port budgets
count from the mean clock arrival at its registers.

Resets
------

``rst_n`` and ``hresetn`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own clock. Each acts on
its own domain alone, so the fabric side keeps running through a compute
reset and the other way round. ``clk`` must keep running while ``rst_n`` is
low, because an AHB transfer during the compute reset ends only when the
compute side has refused its request (interface document, AHB-Lite slave).
The block's SDC bounds the wire of ``rst_n`` to one ``clk`` period and that
of ``hresetn`` to one ``hclk`` period, with no hold check.

The chip may release the two resets in either order or together. A compute
reset alone clears the ring, the symbols in flight, the engine, the output
buffer and the registers, holds ``si_ready`` and ``so_valid`` low, and ends
AHB transfers with ERROR. A fabric reset alone clears the AHB slave and
leaves the streams and registers as they are. An AHB transfer taken within
four ``hclk`` edges after the compute domain's internal reset ends, two
``clk`` edges after ``rst_n`` rises, may still end with ERROR, with no
effect, so firmware waits that long before its first access or retries on
ERROR (interface document, Resets).

Port timing
-----------

The chip must meet these budgets at the block's pins. Each delay counts from
the mean clock arrival at the block's registers, and the SDC (``-max``
delays, with ``-min`` 0) states them against a register near that mean.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - Ports
     - Clock
     - Input and output delay
     - Load and driver in the block's SDC
   * - ``si_*`` and ``so_*``
     - ``clk``
     - 4.4 ns
     - 10 fF on outputs, ``sg13g2_buf_2``
   * - AHB ports
     - ``hclk``
     - 10.4 ns
     - 20 fF on outputs, ``sg13g2_buf_2``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 40% of the period
     - 10 fF on outputs, ``sg13g2_buf_2``
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - 40% of the period
     - 10 fF on outputs, ``sg13g2_buf_2``

In shift both clocks run at 40 ns, so the scan ports have 16 ns. The
neighbours abut the block on the north and south edges, which is what the
stream budgets assume.

Scan
----

The block has nine scan chains. Chains 0 to 7 hold the compute flops (618 or
619 each in the final report of the layout) and chain 8 holds the 75 fabric
flops. In shift mode ``scan_en`` and ``test_mode`` are 1. ``scan_en`` makes
every clock gate pass the clock, and ``test_mode`` makes the reset
synchronizers pass ``rst_n`` and ``hresetn`` straight through, so the tester
holds both resets inactive while it shifts. Each ``scan_out`` is gated by
``scan_en`` and reads 0 in functional mode. Functional mode needs
``scan_en`` and ``test_mode`` tied or driven to 0.

``naivasha_ici_chains.txt`` describes the chains for the chip's test.
``flow/view_scan.tcl`` traces each chain in the final database, back from
its ``scan_out`` through buffers, inverters, the ``scan_en`` gate and each
flop's ``SCD`` pin to its ``scan_in``, and stops if a chain passes any other
cell, mixes clocks or misses a scan flop. The file starts with the design,
the chain count and the scan enable port, followed by one section per chain:

.. code-block:: text

   chain 8
   scan_in scan_in[8]
   scan_out scan_out[8]
   clock hclk
   length 75
   inverting no
   flop u_ahb_bridge.phase_word[4]$_DFFE_PP_
   ...
   end chain

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Key
     - Value
   * - ``scan_in``, ``scan_out``
     - The chain's ports
   * - ``clock``
     - The clock port of every flop on the chain
   * - ``length``
     - The number of flops
   * - ``inverting``
     - ``yes`` when an odd number of inversions lies between ``scan_in`` and
       ``scan_out``
   * - ``flop``
     - One line per flop, in order from ``scan_in`` to ``scan_out``, with the
       instance name of the netlist without its Verilog escape

The first bit shifted in therefore ends in the last flop listed. The
read-back check parses the file and fails unless it holds the chains of the
flow's ``SCAN_CHAINS`` setting on their clocks, every port is a pin of the
LEF with the right direction, each length matches its flop lines, and the
flops are exactly the scan flops of the final netlist, each once. In this
layout chains 0 to 7 hold 618 or 619 flops on ``clk``, chain 8 holds 75 on
``hclk``, 5,024 in all, and no chain inverts.

The 126 spare flops are plain reset flops, not scan flops, and lie on no
chain. In 125 of them the clock and reset pins are tied low, so they hold 0
in every mode. Release 1.2 uses ``spare_c16_dff0`` as ``STATUS.LENGTH``, on
the compute clock and reset. It is clocked in shift mode like every other
compute flop, but it is on no chain, so the test program can neither load
nor observe it.

Spare cells
-----------

Release 1.1 carries 882 spare cells in 63 clusters over the logic band, so
that a logic fix after tape-out can be made in the metal and via layers
alone. Every cell of the units' logic lies within 150 um of a cluster (141 um
at most in this layout). A cluster holds two reset flops
(``sg13g2_dfrbpq_1``), a NAND2, a NOR2, two inverters, an AOI21, an OAI21, a
2:1 mux, an XOR2, a ``sg13g2_buf_8`` and three tie cells. In an unused
spare all inputs are tied low and all outputs are open, so it draws only
leakage. The
specification (Spare cells) gives the grid and the reasons for the mix.

Release 1.2 uses 15 of them (two mux2, two buf_8, three NOR2, a NAND2,
three AOI21, three inverters and a flop in clusters ``spare_c00``, ``c13``,
``c16``, ``c25`` and ``c36``), and 867 remain.

``naivasha_ici_spares.txt`` lists each spare with its cell, its cluster, the
centre of the cell in um, and what the cells in use became. After the list it gives, for each cluster and
each clock, the nearest clock-tree leaf net that drives fewer than eight
loads, with its driver, the clock gate above it and the Manhattan distance.
The Liberty fanout limit of 8 binds the tree's leaves, so a fix that clocks a
spare flop must join such a leaf, or drive the cluster's ``buf_8`` from it and
clock both spare flops from the buffer. For 17 of the 63 clusters the
nearest such leaf lies more than 150 um away, up to 1,597 um for
``spare_c62`` at the east end (specification, Spare cells). The chip team that makes a fix uses
``flow/metal_eco.tcl``, which rewires the spares from a change file, reroutes
only the changed nets and stops if any cell moves, and then runs sign-off
with the fix's own configuration, as ``signoff/naivasha_ici_metal_trial.toml``
shows for the trial in ``runs/metal_trial.rst``. A fix that puts a spare flop
into the logic changes the logic in the frozen check's terms, so its
configuration keeps placement and the base layers in place of logic and
relies on equiv against the resynthesized netlist, as
``signoff/naivasha_ici_metal_trial_flop.toml`` does for the second trial.
Release 1.2's configuration, ``signoff/naivasha_ici_1_2.toml``, keeps the
base layers, which hold every cell's master and place, and proves the
function with equiv against its resynthesized sources.

Power
-----

The release run's ``make power`` gives the standard-cell power of the routed
block at the typical corner (1.20 V, 25 C), with parasitics extracted from
the routing. Activity comes from gate-level simulation of the final netlist
under the top-level testbench, over every net of the block, starting from
random register values. Each run is one test of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 12

   * - Load
     - Workload and window
     - Power (mW)
     - Against full
   * - Full
     - ``workload``: DVB-T2 2K, 64-QAM, four iterations, symbols back to
       back, 21,120 ``clk`` cycles from the start of symbol 1
     - 8.160
     - 100%
   * - Partial
     - ``partial``: the same stream with cancellation off, same window
     - 1.612
     - 19.8%
   * - Idle
     - ``idle``: clocks running, no symbols and no register access,
       16,000 ``clk`` cycles
     - 0.388
     - 4.8%

The limits are 40% for partial load and 15% for idle. What stays clocked in
idle takes 4.25 pJ a ``clk`` cycle. The six SRAMs are not in these figures.
Counted access by access in the same windows, they add 6.846 mW at full
load, 2.203 mW at partial load and 0.0095 mW in idle. This is a correction:
the figures first given here, 0.719, 0.178 and 0.010 mW, came from the power
analysis, which prices the SRAMs' accesses at a small fraction of their
energy (see SRAM power below). Glitch power is left out, since the
simulation has no cell delays. The runs start every flop and the SRAM
models' memories at random values, and no net with pins is unknown in any
window.

The sign-off report gives a second power figure, ``power_mw``, which must
not be taken for the full-load figure above. Both are at the typical corner,
but the sign-off figure covers the whole ``workload`` test, from reset
through start-up, register set-up, every symbol and the drain (793.7 us),
and it includes the six SRAMs. It comes from sign-off's own extraction,
activity and power analysis. In the release 1.2 run it was 12.049 mW, of
which 0.743 mW was the SRAMs (12.048 mW in release 1.1). The SRAMs' share is
understated in the same way, and the recorded figure stays as it was run.
The figures above cover one symbol period of steady operation, standard
cells only, which is what the idle and partial ratios are measured against.
Over the whole test of the release 1.1 layout the power check gave 9.428 mW
of standard cells, against sign-off's 11.304 mW. The clock tree and the
combinational cells agree within 0.5%, and the rest lies in the flops, where
sign-off counts 1.88 mW more. The power check's charge for each flop was
checked against the Liberty energies and the simulated toggles and agrees
with them, so where the extra share comes from is not known. With the flops'
power of every window raised by sign-off's factor (5.254 / 3.370), idle
stays at most 5.5% of full load, partial 24.2% and the idle energy 4.9 pJ a
cycle (``runs/power_figures.rst``).

SRAM power
~~~~~~~~~~

Each SRAM draws its power at its accesses, 122.394 pJ for a read and
155.368 pJ for a write on its clock pin at the typical corner, and
1.584 uW of leakage. We count every access of the six macros in the power
check's windows in a simulation of the RTL (``make sram-power``, ``make
grade-sram-power`` and ``make mbist-sram-power``) and price each with those
energies. The figures rest on the kit's typical Liberty alone and are
estimates. At full load the busiest macro is the decision SRAM, with
1.175 mW in release 1.2 and 1.468 mW at 114.29 MHz.

The SRAM figures given before for releases 1.2, 2.0 and 3.0 are corrected
here. They came from the power analysis, which weighs each conditional
energy of a macro's clock pin by the product of its enables' duties, as if
the enables were independent of the clock. A macro's clock is gated and
pulses only for an access, so the analysis gives the SRAMs a tenth to a
fiftieth of what their accesses draw. Each release's configuration and recorded sign-off
figures, ``power_mw`` and the static drop included, stay as they were run
and carry the same understatement of the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 16 18 33 33

   * - Release
     - Load
     - Power analysis, six SRAMs (mW)
     - Access counts, six SRAMs (mW)
   * - 1.2
     - Full
     - 0.719
     - 6.846
   * - 1.2
     - Partial
     - 0.178
     - 2.203
   * - 1.2
     - Idle
     - 0.010
     - 0.0095
   * - 2.0 and 3.0
     - Full
     - 0.178 (2.0), 0.177 (3.0)
     - 8.556
   * - 2.0 and 3.0
     - Partial
     - 0.065 (2.0)
     - 2.753
   * - 2.0 and 3.0
     - Idle
     - 0.010 (2.0)
     - 0.0095
   * - 4.0
     - Full
     -
     - 8.556
   * - 4.0
     - Partial
     -
     - 2.753
   * - 4.0
     - Idle
     -
     - 0.0095
   * - 4.0
     - Memory test
     -
     - 47.624, 7.937 a macro

Releases 2.0 and 3.0 share the grade's netlist and testbench, so their
counts are the same. The counts and their windows are in
``runs/sram_power.rst``.

Not run or not checked
----------------------

- Metal fill and density belong to the chip. The block's GDS holds no metal
  or active fill, and the kit's density rules were not run on it. The chip's
  fill must keep the block's keep-outs and may fill every layer up to
  TopMetal1 inside the outline.
- The sign-off DRC runs the kit's main rules. The kit's extra rules ran
  apart, on the layouts of releases 1.0, 1.1, 1.2, 2.0, 3.0 and 4.0
  (``runs/extra_drc.rst``), and found no marker any time.
- The SPEF files come from the platform's nominal extraction rules, scaled
  for the slow and fast corners as described under Views.
- The IR analysis is static, at the typical corner, with the assumed chip
  grid above.
- The power figures come from a simulation without cell delays.
- The timing models cover the functional mode only. The block's sign-off
  timed both modes at the slow, typical and fast corners.

Status
------

The README holds the current sign-off status of the block and of these
views.
