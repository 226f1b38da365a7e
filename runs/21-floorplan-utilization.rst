Run 21: the floorplan check's utilization item judges the design
================================================================

The utilization item of ``scripts/check_floorplan.tcl`` passed when the
block settings' ``utilization`` line read 54% within two points. No flow script
read that line, since the floorplan builds the core from ``core_width`` and
``core_height``, so the item passed for any netlist and any outline, and its
bad input edited only the unused line. The figure measured from the netlist
was only printed, after the gated netlist of the second freeze had come to
52.0%.

The item now holds what the specification states. The core of the flow
settings and the core of the placed design (the rows' extent in the DEF) must
equal the frozen outline of 265.734 x 189.810 um, and the synthesized netlist,
cells and macros before scan and taps, must fill 51% to 56% of it. The upper
end is the most that keeps the density after global placement under 65% at
run 09's growth from netlist to placement (16,085 um2 of netlist cells became
19,443 um2 on 34,385 um2 of placeable area, a factor of 1.21). The unused
``utilization`` line is gone from the three block settings.

The check ran on release 1.0.1 as built from commit 6933804 in a new build folder,
whose final DEF and netlist keep run 10's sums (dd6a2029 and d0ed91e4):

.. code-block:: text

    PASS utilization  102793 cells and macros 26219 um2 = 52.0% of the frozen core
         265.734 x 189.810 um (51 to 56%), setting core 265.734 x 189.810, placed core 265.734 x 189.810
    PASS density      120116 cells 19443 um2 over placeable 34385 um2 = 56.5%, setting 65.0% (at most 65)

The old bad input is replaced by four that change the design or the outline,
and ``make check-floorplan-cases`` saw each of them fail the item:

========================================== ================================ ============================
Bad input                                  Change                           Item's line
========================================== ================================ ============================
``floorplan_utilization_core.setup.sed``   core width 279.018 um in the     FAIL, setting core 279.018
                                           settings                         x 189.810
``floorplan_utilization_rows.def.sed``     top row taken out of the placed  FAIL, placed core 265.734 x
                                           DEF                              189.540
``floorplan_utilization_larger.netlist``   every INVx1 of the netlist a     FAIL, 35393 um2 = 70.2%
``.sed``                                   BUFx24 (35% more area)
``floorplan_utilization_smaller.netlist``  every DFFHQNx1 taken out (34%    FAIL, 17250 um2 = 34.2%
``.sed``                                   less area)
========================================== ================================ ============================

The other levels' floorplan logs give 52.3% for speed grade 9600 and 52.7% for
release 2.1, from the netlists of a clean clone of commit 6933804. CI runs the
item on release 1.0.1's and release 2.1's placed designs.
