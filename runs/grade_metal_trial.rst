Metal-only trial on the grade's spares
======================================

The grade's spare flops hang on ``clk_active`` so that a register fix under
the root gate needs no clock wire. We tried one such fix on a scratch copy
of release 2.0's final database that no release takes, with the same
metal-only stage that made release 1.2 (``flow/metal_eco.tcl``).

``eco/grade_trial_flop.tcl`` makes ``spare_c00_dff0`` a copy of the register
file's ``discarded[10]``, 55 um away. The copy takes the register's D and
reset nets and drives two of its five loads, the read data term
(``_33756_/B2``) and the counter's carry (``_34025_/B``), so the function
stays as it was. The change file first checks that the register and the
spare flop are both under ``u_gate_compute.u_cell``, and it touches no
clock net: the spare's clock pin stays on the leaf that the tree gave it.
``make grade-metal-trial METAL_TRIAL_NAME=grade_trial_flop THREADS=8``
(12ef0e8) took 80 s::

    Nets changed: _03354_, eco_grade_trial_q, net8742, spare_c00_low0, u_regfile.discarded\[10\]
    Spare cells used: 1
      spare_c00_dff0       sg13g2_dfrbpq_1  copy of u_regfile.discarded[10]$_DFFE_PP0P_
    Routed: 0 router DRC markers, 0 antenna violations
    PASS: 7 base layers equal

The stage's extraction gave the same worst slack before and after (setup
+0.306 ns slow, hold +0.088 ns fast). The moved loads went from 6.673 and
4.645 ns of setup slack to 6.790 and 4.781 ns, and from 0.369 and 0.411 ns
of hold slack to 0.322 and 0.362 ns. The copy's D pin has 0.178 ns of hold
slack.

``signoff/naivasha_ici_114_trial_flop.toml`` judges the trial with
``[frozen]`` against the grade's final DEF, keeping base layers, placement,
the clock tree, pins and outline. A run with ``--only
frozen,equiv,rtl,routing,antenna,timing,drc,lvs`` and an output folder of
its own passed all 15 checks (``runs/excerpts/grade_trial_flop.txt``):

- frozen 5 of 5, ``cells_added=0 cells_removed=0 cells_resized=0
  cells_moved=0 nets_rerouted=5``, and the clock tree unchanged, since the
  used spare was already one of its sinks;
- equiv proved 5,049 registers' clocks, edges and resets and every output
  and macro input equal to the synthesized netlist, the copy among them;
- slack 42 of 42 (setup +0.563 ns, hold +0.084 ns, as the release);
- routing, antenna, DRC and LVS clean.

In release 1.1's trial of the same kind the copy had to be joined to a clock
leaf with a free load, and the clock tree was a change. Here the fix is
four nets in metal. A register under another gate than the root gate would
still need a free leaf of that gate. Nothing of the trial is released, and
the bench, gate-level runs, power and IR of the trial were not run.
