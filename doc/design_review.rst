Naivasha-ICI design review
==========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan later added
the cases R1 to R5. Each row gives the failing case, its severity, the change
made, and the test or run that covers it. Bench runs are named by their
``+test`` plusarg (see ``tests/bench_plan.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - 2K stream at one carrier a cycle with pass 0 trailing the writer. If a
       word is read five cycles after its write, the trailing read and the
       queued write meet on one macro every time, and the input falls to
       five words in six cycles (about 2,046 cycles for 1,705 carriers).
     - serious
     - The write-to-read loop is at most four cycles, so the writer stays
       one to four words ahead and never on the reader's macro.
     - ``workload``: each symbol enters in 1,705 cycles with ``si_ready``
       high throughout.
   * - D2
     - Clock enables that follow the sequencer freeze carriers in flight:
       the last symbol of a burst never sends ``so_last``, and the
       regenerator's gate closes under the old symbol's last carriers.
     - serious
     - Each region's enable comes one cycle ahead from the valid bits and
       tags of its own stages; a read data register uses its macro's access
       delayed two cycles.
     - ``latency8k`` and ``backpressure`` (both end on a symbol with none
       following); gate-level simulation of the netlist.
   * - D3
     - Q = 3, N = 1,705: carrier 1,702 waits for ring word 1,705, which
       belongs to the next symbol. After a burst the last symbol never ends.
     - serious
     - Positions beyond the symbol's end need no read and enter as zero once
       the last carrier is written.
     - ``latency8k``; ``backpressure`` with gaps of several thousand cycles.
   * - D4
     - N = 1,705 (also 6,817, 6,913, 5,617): the last full decision word and
       the flushed partial word are ready on consecutive cycles, and a
       one-word holding register drops one.
     - minor
     - Two-word write buffer in the packer.
     - Bit-exact ``workload`` (1,705) and ``latency8k`` (6,913) at four
       iterations, and ``smoke`` symbols of 64 and 65 carriers.
   * - D5
     - A working set loaded at issue of the next symbol's pass 0 lets the
       old symbol's last carriers use new coefficients; a bank update that
       spans a pass start mixes two sets.
     - serious
     - Shadow set and ``COMMIT``; each pass loads its working set when its
       first carrier reaches the band products.
     - ``registers``: a commit in traffic must match one of the model's
       candidates, and a commit while idle gives the new set exactly.
   * - D6
     - A lost last flag: carriers beyond 8,191 wrap onto decision word 0,
       the ring fills, and only a reset recovers.
     - serious
     - A start inside a symbol or the 8,192nd carrier ends the symbol, sets
       ``STATUS.FRAMING``, and carriers are discarded as the interface
       document states.
     - ``framing``, followed by a clean symbol that must be bit-exact.
   * - D7
     - A write that meets a compute reset ends with ERROR, but the cleared
       synchronizer sees a rising request at release and performs it.
     - serious
     - After its reset the compute side acts on a rising request only once
       it has seen the request low; the fabric drops its request on ERROR.
     - ``compute_reset``: writes in flight end with ERROR and leave the
       reset value, then an access in the first cycle after release.
   * - D8
     - A fabric reset clears the address and data hold registers while the
       compute side samples them.
     - minor
     - The hold registers have no reset and load only when a request is
       raised.
     - ``fabric_reset``: every register written in flight holds its old or
       its new value, then an access in the first cycle after release.
   * - D9
     - Six macros with 75 um channels and 40 um halos need 5,162 um, while
       the 53% core is about 5,176 um wide, and at Q = 2 the row no longer
       fits.
     - serious
     - Only the centre channel carries signals (75 um); the others are 20
       to 40 um with hard keep-outs; the outline is sized on the floorplan
       netlist.
     - The floorplan script and the CI floorplan check.
   * - D10
     - An ungated SRAM clock spine, an input stage left ungated and the
       fabric side give about 1.5 mW always on, about 19% of full load.
     - serious
     - A gate for each SRAM clock pin, the trunk beyond the engine gated
       per half, the input stage gated from ``si_valid``, and a budget of
       12 pJ a cycle for what stays clocked.
     - The power script on the routed database (idle against full load).
   * - D11
     - SRAM input hold at the slow corner is up to 1.2 ns (A_DIN) and
       1.4 ns (A_ADDR); a nearby register with balanced clocks gives about
       0.3 ns.
     - minor
     - The trunk runs the whole strip and each SRAM clock leads its
       interface registers by at least 0.9 ns at the slow corner.
     - Sign-off hold slack at the slow and fast corners.
   * - D12
     - The west read bus is about 3.2 mm, not 2.5 mm, and the buses need
       about 1,900 repeaters.
     - minor
     - The plan uses 3.2 mm and counts the repeaters in the area.
     - Placed timing of the read buses and the cell count after repair.
   * - R1
     - so_ready held low during a symbol's last pass while short symbols
       keep arriving: with only a current and a next record, a third
       symbol's start overwrites the second's settings and bounds.
     - serious
     - Four symbol records; a start carrier is accepted only when a record
       is free, so ``si_ready`` falls.
     - ``backpressure``: at least six symbols offered while ``so_ready`` is
       low; ``si_ready`` must fall and every symbol stays bit-exact.
   * - R2
     - A write whose address phase falls in the two ``hclk`` edges of the
       internal fabric reset after ``hresetn`` rises is taken by the bus
       and then lost with OKAY.
     - serious
     - The address phase is recorded in a flop without reset; the transfer
       holds ``hreadyout`` low until the reset ends and then gets ERROR.
     - ``fabric_reset``: an access in the first cycle after ``hresetn``
       rises.
   * - R3
     - A lost last flag followed by a start: the start carrier could be
       read as part of the error and the whole next symbol discarded.
     - minor
     - The open symbol ends at the previous carrier; the carrier with the
       start flag begins the next symbol and sets the error bit. Discarding
       follows only the 8,192-carrier limit.
     - ``framing`` (the symbol after the missing last flag is kept and
       bit-exact).
   * - R4
     - A compute reset just after the acknowledge of a read was sampled:
       the fabric returns OKAY with cleared or changing read data.
     - minor
     - The read data register has no reset and loads only for an accepted
       read. An access acknowledged before the reset may end with OKAY and
       its pre-reset data, as the interface document states.
     - ``compute_reset``.
   * - R5
     - A 12-carrier symbol with a 100-cycle input gap: pass 1 can start as
       soon as decision word 0 is written and read word 1 before pass 0
       writes it.
     - serious
     - A later pass never reads a decision word that the previous pass has
       not yet written; issue waits for it.
     - ``framing`` (the 12-carrier symbol with a gap after its 11th
       carrier).
   * - R6
     - Measured on the first routed layout: the ungated part of the compute
       clock tree spans the whole strip to reach about 66 region gates and
       260 flops, and idle power is 23.8% of full load (24.9 pJ a cycle).
     - serious
     - A root gate at the clock entry stops the whole compute tree while no
       carrier, result or register access is in the block; only the
       bridge's request side, the reset synchronizer and the root gate's own
       two flops stay on the raw clock.
     - The power script (idle against full load) on the routed database.

Release 1.1
-----------

The plan for release 1.1, spare cells added to release 1.0 as an ECO, was
reviewed against the requirements, the sign-off command's notes on ECOs and
spares, and the release 1.0 flow. The run records named below are in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spares created ahead of the place stage lose their inverters and
       ties: the constant-net pass removes every inverter or buffer behind a
       tie, whatever dont_touch says, and joins all tied pins to one net.
     - serious
     - The spares are added by ``flow/spares.tcl`` to release 1.0's routed
       database, after every stage of the 1.0 flow. Each cluster keeps its
       own three ties.
     - The spare list in the views: 882 spares in 63 clusters, 2 inverters
       and 3 ties in each, no tie over 8 loads (the generator fails
       otherwise); sign-off frozen (``runs/spares.rst``).
   * - S2
     - Spare flops against scan and the clock report: scan twins off the
       chains stop the stitch stage and the chain tracer, and a flop with a
       tied clock fails the clock report.
     - serious
     - The spare flops are plain ``sg13g2_dfrbpq_1``, off the chains. The
       clock report, scan tracer, x-check and power leave out ``spare_*``
       by name alone, and each fails on any other flop without a clock.
     - Each of the four seen failing on a copy with
       ``u_output_stage.count[2]`` unclocked, and on spares renamed
       ``extra_*``; all four pass on release 1.1 in ``make signoff``.
   * - S3
     - Count, reach and mix disagreed: a 100 um reach over the 5.1 mm logic
       band needs about 170 clusters, 4.6% of the cells, not 2%.
     - serious
     - A 150 um reach over the units' logic, repeaters on long wires left
       out, on a grid derived from the logic's extent (the specification,
       Spare cells).
     - The spare stage's reach check (fails beyond 150 um): 63 clusters,
       882 cells (2.2%), farthest logic cell 141 um.
   * - S4
     - The trial's frozen-only run would pass a broken metal-only stage:
       with the main configuration frozen compares 1.1 with itself and sees
       no open, short, antenna, DRC or slack fault on the rerouted nets.
     - serious
     - The trial has its own configuration with ``[files]`` on its outputs
       and ``[frozen]`` start on the 1.1 database.
     - Sign-off frozen, equiv, routing, antenna, drc, lvs and the timing
       group on the trial, each in a run of its own
       (``runs/metal_trial.rst``).
   * - S5
     - The frozen start was missing from a clean checkout, since routed
       databases are not committed; a check that can't run fails.
     - serious
     - Release 1.0's scripts stay unchanged, so make rebuilds its database
       first; the ECO runs on it, and ``[frozen]`` start names its final
       DEF.
     - ``make signoff`` on a clean checkout with an empty build folder
       (``runs/release.rst``).

Release 1.2
-----------

The plan for release 1.2, ``STATUS.LENGTH`` and the ID version made in metal
only on release 1.1's spares, was reviewed against the requirements, the
sign-off command's notes on equivalence and the bench, and the release 1.1
project. The event decode, the writer's carrier count in the pulse's cycle,
held in every case tried. The findings are numbered R1 to R5 within this
release.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The new flop's clock differs from the register it implements. Every
       register of the register file runs on ``clk_active`` behind the
       root gate ``u_gate_compute``. A spare flop on an ungated leaf, or on
       a shadow or bank leaf, has another clock than the RTL's ``LENGTH``,
       so equiv fails, and on a bank leaf the bit never sets.
     - serious
     - The flop hangs on ``u_regfile.framing``'s own leaf, and the change
       file stops on a leaf whose innermost gate is not
       ``u_gate_compute``.
     - The change file stopped on a copy that named a bank leaf. Sign-off
       equiv and rtl proved the clock and edge of all 5,025 registers, and
       gatesim passed the register checks on the final netlist
       (``runs/status_length.rst``).
   * - R2
     - The 1.2 patch would change release 1.1's sources: patches in
       ``eco/`` go, in name order, to the one copy that 1.1's
       configuration, bench runs and random-start check read, and a
       resynthesis into the default build folder overwrites 1.0's layout
       input and 1.1's netlist.
     - serious
     - The patches sit in ``eco/release_1_2``, applied on top of 1.1's to
       ``build/eco_1_2`` with its own design description, and synthesis
       writes to ``build/naivasha_ici_1_2``.
     - Release 1.1's configuration still passed design and bench on its
       own copy after the change, and its synthesis stage stayed
       unchanged (``make signoff RELEASE=1.1`` rebuilds and judges it).
   * - R3
     - New bench runs would exceed the bench's twelve runs, the most that
       the command allows, and a thirteenth fails the design check.
     - serious
     - The framing and register runs gain the checks of the new bit and
       the version.
     - Sign-off design (14 of 14) and bench (16 of 16) on the 1.2 sources,
       and gatesim (24 of 24) on both 1.2 netlists.
   * - R4
     - Narrowing the spare exclusion breaks the scan check: the used flop
       is off the chains by design, and the chain tracer would report a
       flop in no chain.
     - serious
     - Only the clock report, x-check and power check stop skipping used
       spares. The scan check still skips every spare, and the
       integration notes give the unscanned flop.
     - ``make scan-sim`` on the 1.2 netlist (126 spare flops left out,
       SCAN PASS). The other three judge ``spare_c16_dff0``, and each
       failed on a copy with that flop's clock on its tie net.
   * - R5
     - The bit's first wording ("arrives without ``si_last``") set
       ``LENGTH`` for a start on the 8,192nd carrier, which the writer
       takes as a start error, so a bench written from the document
       would fail on the RTL and both netlists.
     - moderate
     - ``LENGTH`` is set when the 8,192nd carrier has neither flag, and
       the framing table lists a start there as setting ``FRAMING``
       alone.
     - The framing run's start on the 8,192nd carrier (``FRAMING`` alone)
       in bench and gatesim, and the mutant that lets every framing
       error set ``LENGTH`` (``tests/status_length_mutants.py``).

Release 2.0
-----------

The plan for release 2.0, the 114.29 MHz grade, was reviewed against the
requirements, the release 1.2 RTL with its patches, the testbench,
the proposed limits and the SRAM's Liberty, datasheet and model. The
engine's reads, pass 0's lead over the writer, the AHB wait states, the cut
and reset sweeps, the backpressure and workload bounds and the read data
register's hold at 8.75 ns held in every case tried. The findings are
numbered G1 to G6 within this release.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The SRAMs were still clocked at consecutive edges, faster than they
       are characterized. Pass p writes its flushed last decision word in
       one slot and pass p+1 reads in the next, 8.75 ns later, and in a
       later pass the ring writer writes macro m at one edge and the reader
       reads it at the next. The macro's clock-to-output is 8.99 to 9.29 ns
       at the slow corner, the datasheet gives no minimum cycle time and timing analysis
       checks none. The plan's rule protected only the read data.
     - serious
     - Each macro is accessed at most on every other edge. The writer avoids
       the macro read now or accessed in the last cycle, a read waits one
       cycle when the writer takes its macro, and the decision SRAM's slots
       run read, idle, write, idle.
     - The assertion per macro in ``ici_ring.v`` and
       ``ici_pass_sequencer.v``. With the reader's stall, the writer's
       avoidance or the decision slots removed, each in a scratch copy, it
       failed in 6, 7 and 10 of the 12 bench runs respectively. The formal
       proof in ``make grade-proofs`` (k-induction on the writer, ring and
       sequencer as the top wires them), whose controls without the stall,
       the avoidance or the new slots each give a counterexample.
   * - G2
     - The plan's stall at the pass turn and its shorter write-to-read loop
       rested on wrong premises. Every pass ends with Q positions that need
       no ring read, so the last read of a pass and the first of the next
       are at least Q+1 cycles apart, and the loop is already two cycles.
     - moderate
     - Both changes were dropped. The writer's longer waits in a later pass
       are stated instead (specification, 114.29 MHz grade).
     - ``workload`` and ``latency8k`` at 8.75 ns: ``si_ready`` high
       throughout, ``bench_cycles`` 71,928.
   * - G3
     - The extra read stage is not a local change. The ring data reach the
       regenerator a cycle later while the tags and the decision byte join
       further down, so a carrier would meet another carrier's tags and
       decision.
     - moderate
     - The sequencer's tag stages and its decision buffer pop move with the
       read data. The output buffer keeps its size, since its 32 credits
       bound everything in flight.
     - All twelve bench runs pass bit-exact at 8.75 ns on the grade's RTL.
   * - G4
     - A multicycle of two for setup alone moves the hold check to the next
       edge, and hold repair would then add about 5 ns to each of the 384
       read data bits.
     - moderate
     - The hold check stays at the launch edge, and the exception applies
       in the functional mode only.
     - The hold multiplier of 1, in func only, in
       ``constraints/naivasha_ici_114.sdc``, and the grade's first sign-off
       run: hold slack +0.065 ns at the fast corner
       (``runs/grade_signoff.rst``).
   * - G5
     - The root gate takes ``si_valid`` from the port, and the ``idle`` run
       needs ``si_ready`` high throughout, so neither that enable nor the
       ``si_start`` to ``si_ready`` feed-through can take a register. At
       8.75 ns the first loses about 1.22 ns, and the second has 1.49 ns
       between the port budgets instead of 1.81 ns.
     - moderate
     - The plan no longer claims every enable one cycle ahead, and the first
       placement reports both paths.
     - Both paths' report from the first placement, recorded in the grade's
       placement run record.
   * - G6
     - Lesser items:

       * An assertion that does not wait for ``rst_n`` stops the
         random-start run at its first edge, before the reset has acted.
       * A merge register at the centre channel would sit at the engine's
         end of the 3.2 mm read bus.
       * The SDC, the x-check bench and the mode file carry 10.9375 ns and
         4.4 ns.
       * ``ID`` cannot change, because the bench checks it whole.
     - minor
     - * It waits for ``rst_n``, as the slicer's does.
       * If the bus does not fit its cycle, the register goes midway along
         the row. It timed at about 3.3 ns in release 1.x.
       * The grade has its own copies with 8.75 ns and 3.5 ns.
       * ``ID`` stays, and the integration notes say that software cannot
         tell the grades apart by it.
     - * The random-start run (``smoke``, seed 7) in the bench and
         ``make grade-random-start``.
       * The grade's placement run record.
       * ``constraints/naivasha_ici_114.sdc``,
         ``tests/xcheck_114_tb.sv`` and
         ``signoff/naivasha_ici_114.common.toml``.
       * The integration notes (114.29 MHz grade).

Release 2.0 spares, views and release
-------------------------------------

The plan for the grade's spares, hand-off views and release run was reviewed
against the requirements, the earlier findings, the grade's run records, its
flow scripts and release 1.2's integration notes. The spares' area (about
0.2% of the core), their idle power behind the root gate, their place off the
scan chains and the frozen pin-out held. The findings are G7 to G9a.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G7
     - Spares legalized with the logic in the place stage meet its
       constant-net pass first. The pass follows every tie through its
       buffers and inverters, deletes them and joins all tied pins to one
       constant net, so each cluster would lose its inverters, its
       ``buf_8`` and its own ties.
     - serious
     - The spare stage runs after the place stage and before the clock
       tree, and legalizes the clusters into the placed rows. Spares and
       tie nets are dont_touch, and every later stage counts each
       cluster's cells, tie loads and flop clocks and stops on a change.
     - The count after the tree, global route, detailed route, ECO and
       final stages (0 findings on the grade). On a scratch copy with the
       stage ahead of the place stage, the count stopped the flow with 508
       findings, the ties among them (``runs/grade_spares.rst``).
   * - G8
     - A free load under any gate is no usable clock for a spare flop. A
       used flop must hang under the same innermost gate as the register
       it implements, and near the east clusters the only leaves are under
       the per-macro gates of rings 3 and 4.
     - serious
     - The spare flops' clock pins join ``clk_active`` before the tree,
       which balances them. The cost against keeping a free
       ``clk_active`` leaf near each cluster is in the run record.
     - ``make grade-spare-clocks`` on the routed layout: 58 of 58 clusters
       with their flops on a leaf of ``u_gate_compute``. Against release
       1.1's layout it fails, 41 of 63 clusters having no ``clk_active``
       clock within 150 um.
   * - G9
     - ``signoff run --release`` measures neither the power ratios and idle
       energy, nor the access-rule proof behind the multicycle, nor scan
       shift or the x-check, and the spares change the clock tree, so the
       figures of the layout without spares no longer stand.
     - serious
     - The release is a clean-checkout ``make grade-signoff`` that builds
       the views, runs every own check on the layout with spares and ends
       in ``--release``, with the views equal to the committed manifest.
     - The release run in ``runs/grade_release.rst``.
   * - G9a
     - Lesser items:

       * The recorded figures come from the layout without spares, which
         move cell area by about 2%.
       * The views must include the spare list with each cluster's nearest
         free leaf and its gate.
     - minor
     - * One sign-off run with ``--record`` after the first whole run with
         spares, before the release run.
       * The grade's spare list gives each cluster's flop leaf and nearest
         free ``clk_active`` leaf with its gate.
     - * The first run with spares failed record alone (cell area
         693,500 against 676,831 um2, power 15.507 against 14.713 mW),
         and the recorded run is in ``runs/grade_release.rst``.
       * ``naivasha_ici_114_spares.txt`` in the views.

Release 3.0: the compact part
-----------------------------

The plan for the compact part (the grade's netlist in two facing SRAM rows
at 75% utilization) was reviewed against the requirements, the grade's run
records, the strip's floorplan, grid and check scripts and the locked
limits. The outline's arithmetic, the macro orientations and the neighbours'
sides held. The findings are C1 to C4a.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The ``si_start`` to ``si_ready`` feed-through has 1.49 ns between its
       port budgets and took 0.93 ns in release 2.0 with its pins on the
       band. With the pins over the north channel, ``si_start`` would run
       about 650 um down to the writer and ``si_ready`` back up, about
       0.7 ns short, and the path cannot be registered (G5).
     - serious
     - The place stage puts the path's cells, port buffers included, in the
       north channel's mouth next to the two pins; a gate whose output also
       feeds logic off the path leaves a copy at that logic. A spare
       cluster is anchored at the feed-through. The registered signals that
       feed it have a whole cycle up the channel.
     - The place stage's report gives the path (+1.05 ns at placement)
       and the root gate's ``si_valid`` term (+3.31 ns); ``make
       compact-paths`` on the routed layout gives +0.30 ns and +1.38 ns;
       ``make compact-check-floorplan`` holds the path's cells to the
       mouth within 150 um of both pins, and on the routed layout each of
       its three cells lies within 30 um of every cell of ``spare_c04``
       (``runs/compact_placement.rst``).
   * - C2
     - The flow places stream pins on Metal2 at 0.96 um, so 68 pins need
       64.3 um, and a 75 um channel holds only 55 um between its halos.
     - serious
     - Both signal channels are 85 um wide (65 um between the halos).
     - ``make compact-check-floorplan``: all 68 ``si_*`` pins on the
       north edge and all 44 ``so_*`` pins on the south edge, over their
       channel between the halos.
   * - C3
     - With the locked die limit of 4,770,000 um2, a 650 um band or a
       40 um narrow channel gives 4.79 to 4.83 mm2.
     - serious
     - The core's height is the whole number of rows that keeps the
       floorplan netlist at 75% or more, so the die follows from the
       utilization whatever the channel widths.
     - The floorplan stage computes the outline and stops on a die over
       the limit; ``make compact-check-floorplan`` checks 75.05%, that one
       more row gives 74.90%, and the die of 4,761,196 um2; sign-off's
       ``die_area_um2`` goal.
   * - C4
     - The strip's grid script centres one strap pair on the gap between
       the second and third macros by x; with two rows on the same columns
       that pair falls inside a macro and the channel rows lose a net.
     - serious
     - ``flow/pdn_compact.tcl`` centres the pair on the signal gap of the
       north row, which the south row shares, so one VDD and one VSS strap
       feed the rows of both channels. The strip keeps ``flow/pdn.tcl``.
     - ``make compact-check-floorplan`` (one VDD and one VSS strap in the
       signal channels); sign-off grid and ir on the compact part; releases
       1.2 and 2.0 rebuilt with views equal to their manifests.
   * - C4a
     - Lesser items:

       * The strip's floorplan script and CI check assume one mirrored row
         on the south edge.
       * The IR feed points come from the strip's layout and mostly lie
         outside a 2,489 um die.
       * The requirements describe the 91.43 MHz part's strip at 53%.
     - minor
     - * ``flow/floorplan_compact.tcl`` and
         ``scripts/check_floorplan_compact.tcl``; the strip's scripts keep
         their behaviour.
       * ``signoff/naivasha_ici_compact.sources.toml`` is generated from
         the compact part's routed DEF (``make compact-power-sources``), and
         ``make compact-power-sources-check`` fails while it differs from
         the layout's.
       * The specification and integration notes say where the compact
         part differs from the strip.
     - * The compact check fails on a copy of the placed DEF with
         ``u_ring1`` turned to MX (three findings); CI runs it.
       * The check fails against the grade's routed DEF.
       * Specification, Compact part; integration notes, Compact part.

Release 4.0: memory BIST in the compact part
--------------------------------------------

The plan for the memory BIST (March C- through the macros' functional
ports, started from a register) was reviewed against the requirements, the
sign-off command's rules for the bench, the grade's access rule and the
kit's SRAM Liberty. The findings are M1 to M3a. The last column says which
test or run covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With fault-free macros and single stuck-at faults alone, a
       controller whose down elements step up, whose checkerboard drops its
       row term, which compares in the first background only, or which
       leaves out the final r0 still reports every fault on the right
       macro. The cycle figure was only held to its limit.
     - serious
     - The bench may not reach inside the design and has twelve runs, so
       the access check and the faults live in the SRAM's simulation model,
       a shell around the kit's model. Under plusargs it checks every
       access of a test against a reference March C- in both backgrounds,
       and adds stuck-at faults, a coupling fault whose aggressor row lies
       above its victim (found only by the down elements) and a bridge
       between neighbouring bits of a word (found only by the
       checkerboard). The clean test checks the cycle count exactly.
     - ``tb/models/sram_march_shell.sv`` with its unit runs
       (``tests/sram_shell_runs.sh``, 12 of 12 as expected); the bench's
       clean test and its two fault runs, which rotate the four fault
       classes through the six macros and check every ``FAIL`` bit
       (``tests/bench_plan.rst``, Memory BIST part); the four broken
       controllers in ``eco/release_4_0/faults``, each failing its bench
       item in sign-off's faults check, 4 of 4 (``runs/mbist_faults.rst``);
       ``bench_mbist_cycles`` 81,923, exactly the specification's count.
   * - M2
     - A start taken whenever ``STATUS.BUSY`` reads 0 can meet the decision
       packer's end-of-pass word pair, which waits up to four cycles for
       its slot, and put two accesses on consecutive edges or overwrite a
       row just filled with the background. Forcing ``so_valid`` low would
       withdraw a result already offered.
     - serious
     - The start's idle condition in the specification (Memory BIST,
       Start), which includes the output buffer, an accepted carrier and
       any ring macro access in that cycle or the one before. The take
       drops a decision word that still waits for its write slot and
       cancels a decision write requested in its cycle (release 4.1, see
       A2). ``so_valid`` is never forced.
     - The bench's ``mbist`` run: starts while 17 results wait behind a low
       ``so_ready``, in the cycle a carrier is accepted and while a test
       runs are refused, with the streams bit-exact. The access rule's
       proof over the test (``make mbist-proofs``), whose controls with
       requests on consecutive cycles and with a start beside a decision
       write fail (``runs/mbist_faults.rst``).
   * - M3
     - The power analysis counts the SRAMs at a small fraction of what
       their accesses draw (0.178 mW at full load in release 2.0's window
       against about 8.6 mW from the access counts and the kit's Liberty
       energies), so the static drop at the macros' supply pins is computed
       with a small current, in function and in test.
     - serious
     - The SRAMs' power is taken from each macro's access counts times the
       Liberty's energies for full load, partial load, idle and the test.
       The part's sign-off configuration adds it to every macro, and the
       power and drop checks run a second time with the clean test as the
       workload. The corrected figures go to the integration notes of every
       release.
     - ``make sram-power``, ``make grade-sram-power`` and ``make
       mbist-sram-power`` count every access (8.556 mW at full load and
       47.62 mW in the memory test for the six macros). The part's
       configuration adds 1.4665 mW to each macro (sign-off ``power_mw``
       23.927 mW, drop 0.055%), and the memory test's configuration adds
       7.9358 mW (70.97 mW, drop 0.103%). The integration notes give the
       counted figures for every release (``runs/sram_power.rst``).
   * - M3a
     - Lesser items:

       * The logical checkerboard is a physical one only if the address
         scramble is known.
       * 114,285 cycles is 1 ms only at 114.29 MHz.
       * Six full-length fault runs would add about 490,000 cycles to every
         bench pass and to each mutant.
     - minor
     - * The kit's datasheet for the macro gives a scrambling scheme whose
         address bits do not fit the macro, so no physical-neighbour
         coverage is claimed (specification, Memory BIST, Coverage).
       * The test's count, 81,923 cycles, is held to 91,428, 1 ms at
         91.43 MHz.
       * A fault run ends soon after its detection and then checks all six
         fail bits.
     - * Specification, Memory BIST, Coverage.
       * The locked goal ``bench_mbist_cycles``, 81,923 in sign-off.
       * The two fault runs end once all six bits are set (the second
         after one full test), and the twelve runs take 28.8 s of
         simulation together.

Releases 2.1, 3.1 and 4.1: access priority and the memory test's start
-----------------------------------------------------------------------

Two defects found in the released parts changed the grade's ring access
scheduling and the memory test's start, and a third weakened the gate
checker of the memory BIST part. The changed plan was reviewed in the same
way, with the failing cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - CTRL at four iterations, 2K, 64-QAM, ``so_ready`` high. Symbol A,
       1,705 carriers at one a cycle into a free engine, then symbol B from
       a source that raises ``si_valid`` every other cycle. A's last result
       comes 10,845 cycles after its last carrier, against
       4 x 1,705 + 200 = 7,020. In pass 1 the writer's queue head names the
       reader's next macro, the ring takes the write and the read waits a
       cycle, so the reader falls into step behind the writer and runs at
       B's pace. Releases 2.0, 3.0 and 4.0.
     - serious
     - The queue head also waits while its macro is named by the read that
       the sequencer issues in that cycle, and reads never wait for the
       writer (specification, 114.29 MHz grade, Access scheduling).
     - The bench's ``paced_source`` case, held to I x N + 200, fails on
       the grade's frozen RTL and on release 4.0 and passes on releases
       2.1 and 4.1 (``tests/bench_plan.rst``). The access rule's proof with
       the controls ``writer_ignores_issued_read`` and
       ``writer_avoids_reads_only`` failing (``make grade-proofs``, ``make
       mbist-proofs``).
   * - A2
     - Both resets, a 277-carrier symbol at no iteration, every result
       taken, 1,090 idle cycles, then a lone write of 1 to ``MBIST``: the
       start is refused. The root gate closed while the slicer's
       end-of-pass pair waited for its write slot or its access was
       registered, and the START write woke the gate only a cycle or two
       before its K. Release 4.0.
     - serious
     - The start condition leaves the decision SRAM out. The take drops the
       waiting words, cancels a decision write requested in its cycle, and
       an access registered before it clocks the SRAM at E0 at the latest,
       two edges ahead of the test (specification, Memory BIST, Start).
     - The bench's ``mbist_idle`` case, lone START writes after symbols of
       several lengths and iterations and idle times, each taken, fails on
       release 4.0 and passes on release 4.1. The access rule's proof with
       the controls ``test_start_keeps_decision_request`` and
       ``test_start_keeps_waiting_words`` failing.
   * - A3
     - The gate checker gave every write of 1 to ``MBIST``, taken, refused
       or answered with ERROR, the test's 81,926 edges. A design whose
       refused start keeps the root clock running passes the ``registers``
       run.
     - moderate
     - The checker credits a test only when the ports show it taken, from
       E0 to E81,925, and the input stage's extra edge only at the test's
       end edge; the closing rules have the test's rows.
     - ``eco/release_4_1/checks/refused_start_keeps_clock.patch`` fails the
       ``registers`` run at clk edge 12,262; the part's runs pass
       (``runs/gate_rules_mbist.rst``).
   * - A3a
     - The input stage's closing rule allows eight edges after the last
       carrier. With reads first, a word can wait three cycles for a read of
       its macro, and again where a pass ends and the reader jumps back to
       the symbol's first macro.
     - minor
     - None in the design. The specification says which part of the rule
       rests on an argument and which on the runs.
     - The gate checker in every bench run of the three parts, including
       ``paced_source``.

