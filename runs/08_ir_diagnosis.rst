Static drop of release 1.0
==========================

Release 1.0 drops 1.76% on VDD and 1.43% on VSS, which leaves the router's
grid 0.24% and 0.57% of the specification's 2% per rail. Before the grid was
changed, the drop of the released layout was taken apart by layer and by
region. ``make ir-diagnosis`` (commit bc28c89, with the current table of the
commit after it) was run on the output of the release run (run 07, the
sign-off of 5509525)::

    make ir-diagnosis IR_SIGNOFF_DIR=<run 07 output> IR_REPORT_DIR=build/reports/ir_release_1_0

It draws the maps below from the sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, sums the power of ``power/instances.tsv`` by region,
with each macro at no less than the specification's power, reads the largest
current of each layer from ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``,
and solves the router's own model of the same grid with the same powers
(``flow/ir_layout.tcl``, then ``flow/ir_layers.py`` with ngspice) to follow
the path of most current from a pin up to the M9 supply pins. The router's
solution reads 6 to 8% above the sign-off command's (1.87% on VDD and 1.54% on
VSS), so the layer tables are in the router's figures and the maps and worst
pins in sign-off's. All figures rest on the macros' typical-only model and are
estimates.

Where the drop is
-----------------

============  ==========================================  ==========================================
rail          worst pin, sign-off                         drop
============  ==========================================  ==========================================
VDD           ``clkbuf_leaf_33_core_clk`` (56.30, 52.11)  12.36 mV (1.76%)
VSS           ``macro_clock_0_3`` (56.48, 52.38)          10.04 mV (1.43%)
============  ==========================================  ==========================================

.. image:: 08_drop_VDD.png
   :width: 250

.. image:: 08_drop_VSS.png
   :width: 250

VDD left, VSS right, each pixel the worst pin within 1.5 um, from blue (0 mV)
to red (14 mV), macros grey. The whole macro area sits at 5 to 7 mV, the
crossbar column on the east at 1.5 to 3 mV, and the peaks lie at the top rows
of the channels between the sideband macros of each lane (x = 56 to 58 um),
where the macro clock buffers and the sideband's bank select registers are
placed.

========================  ========  ============  ============
region                    power mW  worst VDD mV  worst VSS mV
========================  ========  ============  ============
macros                    66.00     9.74          7.67
strips between the rows   6.44      8.42          8.62
channels between macros   2.87      12.36         10.04
crossbar column           2.02      4.70          4.48
========================  ========  ============  ============

The macros draw 85% of the power. The crossbar column draws 2 mW and shows
the least drop, so it is not the cause. Neither is the leaf buffer at the VDD
peak, which draws 5.7 uW: the peak lies where it does because of how its rows
are fed.

By layer
--------

The path of most current from the worst cell, a typical cell (the median of
all cells) and the worst macro pin, in the router's solution, in mV:

==========  =========  ===========  =========  =========  ===========  =========
element     VDD worst  VDD typical  VDD macro  VSS worst  VSS typical  VSS macro
==========  =========  ===========  =========  =========  ===========  =========
M1 rail     3.23       0.10         0          2.55       0.03         0
M2 rail     2.71       0.63         0          1.96       0.03         0
V1 to V4    1.45       0.18         0.47       1.30       0.06         0.47
M4 pin      0          0            0.68       0          0            0.54
M5          1.58       0.52         1.19       1.10       0.01         1.20
V5          0.07       0.15         0.37       0.11       0.14         0.36
M6          0.66       1.28         3.22       2.29       1.18         1.49
V6          0.12       0.23         0.18       0.24       0.32         0.19
M7          2.25       0.44         4.48       0.07       0.20         4.32
V7          0.10       0.09         0.14       0.15       0.12         0.12
M8          0.88       1.00         1.39       0.99       1.24         1.11
V8          0.03       0.03         0.05       0.03       0.04         0.04
sum         13.08      4.66         12.17      10.78      3.38         9.83
==========  =========  ===========  =========  =========  ===========  =========

The worst macro is lane 0's bank 1 sideband macro on VDD and its bank 0
sideband macro on VSS. The largest current in one piece of each layer, from
sign-off's current files, in mA (VDD, VSS): M5 0.37 and 0.50, M6 0.79 and
0.76, M7 1.50 and 0.88, M8 2.89 and 2.47, the vias from M6 to M7 1.35 and
1.23.

Causes
------

The drop has three parts.

- **Rails in the channels.** The rows between the two sideband macros of a
  lane run from x = 55.89 to 62.32 um. Of the M5 straps at a 5.4 um pitch,
  VDD's at 55.57 um lies in the halo of the bank 0 macro, where there are no
  rows, so these rows are fed only by the strap at 60.97 um. The west end of
  each rail hangs 5.1 um out from it on 18 nm of M1 and M2, which gives 5.9
  mV on the rails and 1.4 mV in the via stack from M2 to M5 at the peak. The
  other channels and the strips have a strap within 2.7 um of every point.
- **M7 and M8 over the macro rows.** A lane's six macros draw 31 mA. The M7
  straps and the M8 straps are both 21.6 um apart, so the current of a tile of
  21.6 by 21.6 um climbs through one crossing per rail and runs up to about
  10 um along a 0.544 um M7 strap to reach it: 2.3 mV for the worst cell,
  4.5 mV for the worst macro, and about 1 mV more on M8. This lifts the whole
  macro area to 5 to 7 mV.
- **M6 at the sideband macros.** The 8.36 um wide sideband macros are crossed
  by one or two M5 straps of each rail, so their current reaches M6 at few
  points and runs along it to the next M7 strap: 3.2 mV for the worst macro
  on VDD.

M8 carries only power, so it can be made dense without taking a signal track.
A finer M5 pitch shortens the reach of every rail and doubles the vias into
each macro's M4 pins, at the cost of M5 tracks. Run 09 tries grids built on
these findings.

Not checked
-----------

The router's model of the grid differs from the sign-off command's in its
size (382,000 resistors on VDD, against the 483,000 of the sign-off command's), so the layer tables
give the shares of the drop, not sign-off's figures. The macros' own supply
network is not modelled by either; a macro's current enters at its M4 pins.
