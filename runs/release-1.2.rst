Release 1.2
===========

Release 1.2 of ``crg`` is the routed block of run ``signoff12``, built by one ``make signoff`` of
commit ae7f1a4 from a clean clone. The tag ``v1.2`` marks the commit that records it. The
sign-off command passes and every own script passes, so the block is signed off, and
``signoff/pending`` holds no row. The RTL, the constraints and the specification's targets are
those of release 1.1.

Against release 1.1 (run ``signoff6``), the scan chains are ordered along the clock tree after
it is built, so the hold repair before routing adds 844 buffers instead of 10,759. The clock
balance aims 15 ps below the latest sink, and the 99 free clk_core registers hang on a small
grouped tree instead of an H-tree. The routed repair trims clk_fh skew, repairs setup to a 30 ps
margin and hold to 10 ps at SS and 12 ps at FF. Fifty groups of spare cells stand in the core.

Commands
--------

In a fresh clone of commit ae7f1a4, with ``build/`` an empty folder::

    make signoff THREADS=12 SIGNOFF_RUN=signoff12
    make -j3 views views_check RUN=signoff12 THREADS=2 \
        -o build/flow/signoff12/final.odb -o build/flow/signoff12/final.gds

The second command ran in the same clone, with absolute paths for the two ``-o`` arguments, on
the finished ``final.odb`` and ``final.gds``, beside the own scripts of the first.

Verdict
-------

``make signoff`` took 2 hours 16 minutes. The sign-off step (``signoff run signoff/crg.toml -j 12
-D run=signoff12 --record``) ended::

    SIGNOFF PASS crg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with its three goals of this release met (``cell_area_um2`` 14,733 at most 15,100,
``hold_slack_ns`` 0.009078 at least 0.005, ``setup_slack_ns`` 0.03011 at least 0.025), and
``make signoff`` ended::

    signoff: run signoff12 at commit ae7f1a4
      checkout     PASS
      flow         PASS
      signoff      PASS
      scan_shift   PASS
      scan_check   PASS
      four_state   PASS
      c10          PASS
      subframe     PASS
      clock_tree   PASS
      slvt_share   PASS
      outline      PASS
      idle_power   PASS
    signoff: PASS

``signoff12-signoff.txt`` holds the verdict lines, and ``signoff12-worst-paths.txt`` the worst
path of each mode and corner.

Before and after
----------------

Release 1.1 figures are those of ``signoff6`` (``signoff6.rst``, ``release-1.1.rst``). Cells by
kind come from ``scripts/cell_kinds.tcl`` on each ``final.odb``, power from the idle power script
(clock group and idle share), timing from the sign-off, and the clock figures from the clock tree
report on the routed wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``signoff6``)
     - 1.2 (``signoff12``)
   * - Logic cells
     - 65,167 (12,299.7 µm²)
     - 65,135 (12,297.5 µm²)
   * - Hold buffers
     - 12,446 (907.3 µm²)
     - 1,627 (118.6 µm²)
   * - Clock tree cells
     - 7,365 (1,488.1 µm²)
     - 5,161 (1,323.3 µm²)
   * - Test-enable tree cells
     - 2,671 (359.0 µm²)
     - 2,671 (359.0 µm²)
   * - Repair buffers
     - 5,704 (565.9 µm²)
     - 5,696 (564.6 µm²)
   * - Spare cells
     - none
     - 600 (70.0 µm²)
   * - Standard cells, cell area
     - 93,353, 15,620.0 µm²
     - 80,890, 14,733.0 µm²
   * - Hold buffers before routing
     - 10,759
     - 844
   * - Clock group at full load
     - 10.5 mW
     - 8.890 mW
   * - Idle against full load
     - 13.1% (2.120 of 16.212 mW)
     - 11.3% (1.644 of 14.603 mW)
   * - Setup, func, SS/TT/FF
     - +27.4/+178.7/+243.1 ps
     - +30.1/+148.0/+193.7 ps
   * - Hold, worst of both modes, SS/TT/FF
     - +4.4/+5.3/+2.9 ps
     - +28.7/+18.3/+9.1 ps
   * - Insertion at SS, clk_core/clk_div2/clk_div4
     - 341.6/340.1/352.0 ps
     - 335.4/329.8/342.8 ps
   * - Insertion at FF, clk_core/clk_div2/clk_div4
     - 225.3/225.4/233.7 ps
     - 223.0/221.3/227.5 ps
   * - Skew at SS, clk_core/clk_div2/clk_div4/clk_fh/hclk
     - 45.3/42.0/43.6/74.0/21.3 ps
     - 65.9/36.0/47.5/50.5/21.4 ps
   * - Skew at FF, clk_core/clk_div2/clk_div4/clk_fh/hclk
     - at most 30.7 ps
     - 47.5/25.8/30.1/39.4/13.7 ps
   * - Worst launch/capture pair, SS/FF
     - 30.8/21.1 ps
     - 26.7/34.2 ps
   * - Clock pin slew at TT
     - 51.6 ps
     - 52.3 ps
   * - Static IR drop, VDD/VSS
     - 1.14%/1.25%
     - 0.96%/1.04%
   * - SLVT share
     - 9.9%
     - 11.4%

The hold buffers before routing are those of the slow session at global route (49) and of the
fast session (795). The routed repair's fast session added 653 more, and the rest of the 1,627
come from the repair at the end of the tree stage and the routed slow session. Clock tree cells
include the balance cells and the unit gate copies.

Aims
----

.. list-table::
   :header-rows: 1

   * - Aim
     - Result
   * - At most 2,000 hold buffers before routing, margin unchanged
     - met: 844, with the 10 ps margin of 1.1
   * - Hold at least +5 ps at every corner in both modes
     - met: +9.1 ps at FF
   * - Cell area at most 15,100 µm²
     - met: 14,733 µm²
   * - Clock group at most 8.4 mW at full load
     - missed: 8.890 mW
   * - Idle at most 12% of full load
     - met: 11.3%
   * - Every clock tree limit at SS and FF on the routed wires
     - met (clock tree report, sign-off clocks check)
   * - clk_fh skew at most 60 ps at SS
     - met: 50.5 ps
   * - Setup at func SS at least +25 ps
     - met: +30.1 ps

The clock group aim was missed after three attempts, each judged at the tree and one routed
(``clockpower.rst``). Unit gate copies sized by their load (cp2) saved nothing, because an ICG's
internal energy changes little with its size. Copies of 32 registers within 60 µm with the
balance offset (cp5, run ``signoff9``) reached 7.687 mW on the routed wires, but each ICGx4 copy
then drove its 32 clock pins with up to 105.4 ps of slew at TT, and the sign-off failed its
60 ps limit. The release keeps copies of 16 registers, the balance offset and the small free
tree (cp8), which give 8.890 mW, 15% below ``signoff6``. The cause of the rest is the unit gate
copies and the leaves below them, which one ICGx4 copy per 16 registers sets. The library's
larger gates (ICGx5, ICGx8DC) with larger groups were not tried. The aim is not a limit of the
specification, and no goal of the sign-off measures it.

Runs behind the release
-----------------------

``signoff7`` (commit 074ec9f, the chain order and spares on the tree of 1.1) was cut off in its
routed repair when the machine was replaced. ``signoff8`` (commit a8214a6, with the clk_fh trim)
repeated its figures up to the first route (+16.1 ps, hold +6.6 ps at SS) and was stopped in its
routed repair to give the later runs its memory. ``signoff9`` (commit 2b5865d, unit gate copies
of 32 registers within 60 µm and the balance offset) passed every own script and failed the
sign-off on clock pin slew at TT (105.4 ps against 60 ps behind the 32-register copies) and on
the setup goal (+21.8 ps). Its checkout step also failed, because the run's log was written
inside the clone. ``signoff10`` and ``signoff11`` (the free tree, and then the 30 ps setup
margin) were stopped in synthesis and in the hold repair when those faults were found. The
clock power record (``clockpower.rst``) gives the trials at the tree and the routed figures of
``signoff9``.

On the routed wires of ``signoff12`` the clk_fh sinks first spread 103.9 ps at SS (191.7 to
295.6 ps), since the branch with the long second-level wire routed much faster than its
estimate. The trim removed 52 balance cells in four rounds, the last round measured 59.1 ps
before its one removal, and the clock tree report read 50.5 ps on the final wires. Without the trim the 80 ps
limit would have failed. The trim stops after four rounds, and its last round was not measured
again before the route.

Views
-----

``make views`` built every view of ``views.rst`` into ``build/flow/signoff12/views`` in about 4
minutes, each corner's Liberty and SPEF in a session of its own, and ``make views_check`` read
each corner's Liberty model back in OpenSTA against the netlist and found 500 of 500 port bits.
The views are not committed. The integration guide's figures were taken from this run.

Not run
-------

- LVS of the LVS netlist against the GDS with a device deck: the kit has none, and the sign-off's
  lvs check traced metal and vias to the cells' pins.
- A chip-level use of the timing models or the abstract.
- Crosstalk analysis of the clock and signal nets.
- The clock tree report at TT is not part of ``make signoff``. It was run once on this database
  for the integration guide.
- A metal-only ECO with the spare cells.
