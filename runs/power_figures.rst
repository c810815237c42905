Sign-off power against the power check
======================================

On the release 1.1 layout the sign-off report gives ``power_mw`` = 12.048 mW
for the ``workload`` test, and ``make power`` gives 8.158 mW at full load.
Both are at the typical corner. We split the gap into its parts on the same
layout (commit e33cd51's build, which is byte for byte the release's).

First, the window. The power check takes one symbol period of 21,120 ``clk``
cycles from the start of symbol 1, and sign-off the whole test (793.7 us,
72,567 cycles). We ran the netlist simulation once more with the activity
recorded from time 0 to the end of the test (the ``sim_activity`` settings
of ``tools/tools.mk`` with a start of 0 and ``+test=workload``) and gave that
SAIF to ``scripts/power.tcl`` in place of the window's. The run ended::

    (DURATION 793728025), 6820 results checked in 72567 clk cycles, BENCH PASS

The groups below come from the power script's JSON and from the sign-off
report's figures, in mW:

================  ===============  ==============  ========
Group             Power check,     Power check,    Sign-off
                  symbol window    whole test      
================  ===============  ==============  ========
Sequential        2.912            3.370           5.254
Combinational     3.540            4.113           4.120
Clock             1.706            1.945           1.931
Standard cells    8.158            9.428           11.304
SRAMs             0.719            0.744           0.744
Total             8.877            10.172          12.048
================  ===============  ==============  ========

Over the same whole test the two analyses agree within 0.5% on the clock
tree, the combinational cells and the SRAMs. The window accounts for
1.27 mW of the standard-cell gap: the whole test is busier on average than a
steady symbol period. The rest, 1.88 mW, lies in the sequential group alone,
where sign-off counts 56% more. We did not look further, because that
would mean taking apart the sign-off command's own activity and power
analysis. The idle and partial ratios are measured against the symbol window
in both releases, so they are not affected.

The whole-test SAIF and its report were written to a scratch folder and are
not part of ``make power``.

The flops' share in the power check
-----------------------------------

Since the sequential group is where the two analyses differ, we checked the
power script's sequential figure on its own terms. The check used the
release 1.1 layout and the three activity files of its ``make power`` run. A
session of the layout tool's timing engine was set up the same way as
``scripts/power.tcl``, through ``scripts/read_layout.tcl``. The activity was
read with a copy of the script's ``read_activity`` procedure, kept in a
scratch folder. The session's ``report_power`` JSON came out byte for byte
the same as the build's ``workload.json``, ``partial.json`` and
``idle.json``. In the same session we took ``report_power -instances`` over
all 5,150 flops, the ``activity`` and slew properties of their pins, and
``report_net`` on the output nets of the sampled flops. A short Python
script read the flops' internal power tables from the typical Liberty and
interpolated them at those slews and loads. The sum over the 5,150 flops
equals the JSON's Sequential group to the last digit in all three windows,
so the group is these flops and nothing else.

Per-flop charge
~~~~~~~~~~~~~~~

Scan enable is low and reset is high at all 5,024 clocked flops for the
whole of every window, so only the tables for that state apply. The Liberty
gives them as below, in fJ per transition, over the slews (19 to 53 ps at the
clock pins) and output loads (7 to 212 fF) of the sampled flops.

.. list-table::
   :header-rows: 1
   :widths: 22 42 18 18

   * - Pin or arc
     - Table
     - sdfrbpq_1
     - sdfrbpq_2
   * - CLK pin
     - the state tables where D equals Q, and the table without a
       condition for the other states
     - 10.6 to 11.0
     - 10.7 to 10.9
   * - D pin
     - CLK low, which has the same values as the table without a condition
     - 20.1 to 20.4
     - 20.4 to 20.6
   * - CLK to Q
     - SCE low
     - 10.6 to 10.9
     - 14.7 to 15.0

For every one of the 5,024 clocked flops, the internal power that the script
charges equals the sum of these energies times the SAIF toggle rate of each
pin. The ratio is 0.996 to 1.005 per flop in all three windows, and the
group differs by 0.02%. Flops with no toggles are charged nothing. The sum
includes the scan data pin SCD, which is wired to the output of the flop
before it in the scan chain and so toggles in the functional mode. Its table
without a condition gives about 20 fJ a toggle. The switching power charged
to a flop is that of its output net, and on the sampled flops it equals half
the net's capacitance times the supply voltage squared times the output's
toggle rate.

The sample below is from the workload window (231.01 us, 21,120 ``clk``
cycles). Toggles are counted in the SAIF on each pin's net. The last column
is what the flop would be charged if its clock pin ran at the free-running
rate of its clock.

.. list-table::
   :header-rows: 1
   :widths: 26 20 8 7 7 7 9 9 9

   * - Flop (register)
     - Clock leaf from
     - CLK
     - D
     - Q
     - SCD
     - Liberty times toggles (uW)
     - Charged (uW)
     - Free-running clock (uW)
   * - ``u_pass_sequencer.slot_phase``
     - gate ``u_gate_compute``
     - 17,128
     - 8,563
     - 8,563
     - 26
     - 1.960
     - 1.960
     - 3.138
   * - ``u_cancel_equalize.csi[10]``
     - gate ``u_cancel_equalize.u_pipe_gate``
     - 17,102
     - 0
     - 0
     - 4,448
     - 1.173
     - 1.173
     - 2.329
   * - ``u_slicer.head_full``
     - gate ``u_slicer.u_second_gate``
     - 4,278
     - 2,130
     - 2,130
     - 36
     - 0.490
     - 0.490
     - 2.274
   * - ``u_ring.ring1_rdata[14]`` (sdfrbpq_2)
     - gate ``u_ring.g_macro[1].u_gate_rdata``
     - 3,410
     - 869
     - 869
     - 909
     - 0.376
     - 0.376
     - 2.203
   * - ``u_output_stage.g_entry[3].entry_result[18]``
     - gate ``u_output_stage.g_entry[3].u_gate_entry``
     - 106
     - 4,280
     - 39
     - 33
     - 0.382
     - 0.382
     - 2.350
   * - ``u_ahb_bridge.read_data[0]``
     - gate ``u_ahb_bridge.u_gate_read_data``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1.952
   * - ``active_tail[0]``
     - ``clk``, no gate
     - 42,240
     - 2
     - 1
     - 0
     - 1.996
     - 1.996
     - 1.996
   * - ``u_ahb_bridge.valid``
     - ``clk``, no gate
     - 42,240
     - 0
     - 0
     - 0
     - 1.961
     - 1.961
     - 1.961
   * - ``u_reset_sync_clk.stages[1]``
     - ``clk``, no gate
     - 42,240
     - 0
     - 0
     - 0
     - 2.016
     - 2.016
     - 2.016
   * - ``u_ahb_bridge.state[2]`` (sdfrbpq_2)
     - ``hclk``, no gate
     - 22,177
     - 0
     - 0
     - 0
     - 1.031
     - 1.031
     - 1.031
   * - ``u_ahb_bridge.request``
     - ``hclk``, no gate
     - 22,177
     - 0
     - 0
     - 0
     - 1.029
     - 1.029
     - 1.029

Some lines of ``report_power -instances`` for the sample:

.. code-block:: text

          Internal      Switching        Leakage          Total
             Power          Power          Power          Power (Watts)
   ------------------------------------------------------------
    1.96039547e-06 1.26051770e-06 7.21818209e-10 3.22163499e-06 u_pass_sequencer.slot_phase$_DFF_PP0_
    1.99601625e-06 3.89668008e-11 7.13653230e-10 1.99676887e-06 active_tail\[0\]$_DFF_PP1_
    1.17293516e-06 0.00000000e+00 7.07299673e-10 1.17364246e-06 u_cancel_equalize.csi\[10\]$_DFF_P_
    1.02945010e-06 0.00000000e+00 7.20778992e-10 1.03017088e-06 u_ahb_bridge.request$_DFFE_PP0P_

The clock pins of the 4,938 flops behind clock gates carry the toggle rate of
their own gated leaf net from the SAIF, in all three windows. The pin's
``activity`` property reads ``7.41438e+07 0.203 user`` for
``u_pass_sequencer.slot_phase``. The 11 flops on ungated ``clk`` leaves and
the 75 on ``hclk`` leaves take the clock's own rate of two transitions a
period (``1.82857e+08 0.500 clock`` for ``active_tail[0]``), which is what
the SAIF counts on those leaves. No gated flop is charged at the
free-running rate.

Over the group, the internal power splits by pin as below, in mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sequential group
     - Workload
     - Partial
     - Idle
   * - CLK pins
     - 1.295
     - 0.337
     - 0.100
   * - D pins
     - 0.761
     - 0.159
     - 0
   * - CLK to Q
     - 0.175
     - 0.030
     - 0
   * - SCD pins
     - 0.320
     - 0.054
     - 0
   * - Internal, Liberty times toggles
     - 2.5500
     - 0.5800
     - 0.0996
   * - Internal, charged by the script
     - 2.5496
     - 0.5799
     - 0.0996
   * - Switching of the flops' output nets
     - 0.359
     - 0.063
     - 0
   * - Leakage
     - 0.004
     - 0.004
     - 0.004
   * - Sequential total in the JSON
     - 2.912
     - 0.647
     - 0.103

We found no undercount or overcount in the script's sequential figure. In
the idle window no gated leaf toggles, and the group is the clock pins of
the 86 ungated flops. To see whether another reading of the same flops would
come to the size of the gap, we sized two of them in the workload window.
The gap, scaled to the window by the whole-test factor, is 1.63 mW. Charging
every gated flop's clock pin at the free-running ``clk`` rate would add 8.54
mW. Using the CLK to Q table without a condition, which is 1.7 to 2 times
the SCE-low table, would add 0.17 mW. Neither matches, so the 1.88 mW stays
unexplained on the script's side.

Ratios with the sequential group raised
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until the gap is understood, we bounded the three figures that go to chip
integration. The Sequential group of each window (its total from the JSON)
was multiplied by the whole-test factor 5.254 / 3.370 = 1.559, and the
standard-cell totals were summed again. The idle energy is the idle total
times the ``clk`` period of 10.9375 ns. The worst case raises the idle and
partial windows and leaves full load as reported.

.. list-table::
   :header-rows: 1
   :widths: 24 15 17 17 10 17

   * - Figure
     - As reported
     - Every window raised
     - Full load not raised
     - Limit
     - Worst margin
   * - Full load (mW)
     - 8.158
     - 9.786
     - 8.158
     - 
     - 
   * - Partial load (mW)
     - 1.611
     - 1.973
     - 1.973
     - 
     - 
   * - Idle (mW)
     - 0.388
     - 0.446
     - 0.446
     - 
     - 
   * - Idle / full
     - 4.76%
     - 4.56%
     - 5.47%
     - 15%
     - 9.5 points
   * - Partial / full
     - 19.75%
     - 20.16%
     - 24.18%
     - 40%
     - 15.8 points
   * - Idle energy a cycle
     - 4.25 pJ
     - 4.88 pJ
     - 4.88 pJ
     - 12 pJ
     - 7.12 pJ

Raising every window lowers idle/full slightly, because flops are a smaller
share of the idle run than of full load. All three figures keep a wide
margin even in the worst case.

Not checked
~~~~~~~~~~~

The whole-test activity file was not at hand, so the check covers the three
windows and not the whole test in which the 1.88 mW was measured. The
sign-off command's own analysis was not looked into, and where its extra
1.88 mW comes from is still open. Only the typical corner was checked. The
toggle counts were taken as the simulator gives them. The simulation has
zero delay, so glitches at the D pins are not counted. The split of the CLK
pin's energy between its state tables takes the pins' duties as independent,
which can move the CLK figure by no more than the 3% between those tables.
The output nets' switching power was checked on the sampled flops only. The
clock gates and clock-tree cells are in the Clock group and were not part of
this check. The session's files and the Python script are in a scratch
folder and are not part of ``make power``.
