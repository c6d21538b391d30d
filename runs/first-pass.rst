First pass beyond placement: scan chains, clock tree and global routing
=======================================================================

This run took the netlist of commit ``d8995c9`` (the RTL has not changed since) from a fresh synthesis through the stages that follow detailed placement: scan stitching, the clock tree, electrical repair and global routing. It decided how the register files are clocked and why scan_en needs a flow-only exception, and it found that timing repair cannot yet run against the tree's port budgets. It did not reach detailed routing, so no sign-off figure comes from it.

Synthesis and placement repeated the run ``place-d8995c9`` exactly: 105,691 cells after synthesis, the same die of 260.50 x 162.81 um, and a setup WNS at placement of -117.8 ps before repair and 0.0 ps after it.

Scan chains
-----------

``flow/scan_stitch.tcl`` traces each scan flop's clock to its port, orders the flops of each domain along a serpentine over bands of the core and cuts the order into chains of equal length. Each synchroniser first stage is followed on its chain by its own second stage, so no chain ends on a first stage and no first stage drives another register.

========== ================ ============== ==========
Chains     Clock            Flops a chain  Inversion
========== ================ ============== ==========
0 to 15    core_clk (clk)   1,134          none
16         apb_clk (pclk)   53             inverting
========== ================ ============== ==========

The scan shift simulation (``make scan-shift``) passed on the stitched netlist and on a netlist written after the clock tree, with every one of the 18,197 scan flops on exactly one chain. It failed, as it should, on a copy with two scan inputs swapped and on one with a scan enable tied low.

A scan_en exception in the flow
-------------------------------

The first look at the built tree showed a setup WNS of -6,840 ps. The paths started at ``scan_en``, which the flow's constraints give an input delay on both clocks so that shift paths are timed while it is free. The launch on ``apb_clk`` was being captured by core registers one core period later. With that removed, the same endpoints still failed by 2.4 ns through a chain of 70 buffers that placement repair had built for the enable's 18,000 loads:

.. code-block:: text

   u_back.u_l1_return.return_data[510]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1427.7 3665.0 -2237.3 (VIOLATED)

``scan_en`` is constant in both sign-off modes and changes only between shift and capture, at the shift rate, so the later stages add ``set_false_path -from [get_ports scan_en]`` (``flow/late_procs.tcl``). The scan inputs stay timed. Sign-off's modes hold the enable by case analysis and need no such exception.

Clock tree
----------

Each finding below led to the next change, judged on the built tree with placement parasitics at SS.

=========================================== ========== =========== ============================================================
Tree                                        Setup WNS  Setup TNS   Worst endpoints
=========================================== ========== =========== ============================================================
Stock tree, register files on their gates   -297.5 ps  -135.5 ns   register-file clock gate enables
Gates of more than 64 flops cloned          -285.2 ps  -125.7 ns   the split unit's clock gate clones
Register-file gates hung on the tree, ICGx1 -206.0 ps  -59.5 ns    scan_out ports, then the coalescer; hold -150 ps at FF
The same with ICGx4 register-file gates     -206.0 ps  -61.0 ns    the same; hold -117.2 ps at FF
=========================================== ========== =========== ============================================================

The tree builder took each register file's clock gate for a sink near the root, so the register files were clocked about 300 ps ahead of the flops that write them. The first change takes the 36 gates off the clock before the tree is built and connects each one afterwards to the net that feeds the leaf buffer of the nearest ungated flop.

Cloning the large clock gates (the split unit's gate drives 2,956 flops) made the trees under them shallower, but the enable then had to reach 47 clones across the unit, and the cloned run was worse. The clones were dropped.

An ICGx1 took 153 ps at FF to drive the register file's clock pin (25.8 fF), which left the register files clocked late and their data inputs 150 ps short of hold. The 36 gates are now ICGx4.

With the last tree, the mean clock arrival at SS is 539.7 ps at the 15,425 gated flops, 527.1 ps at the 2,719 ungated flops and 581.6 ps at the register files' clock pins. The flops span 487 to 601 ps. The worst setup paths after electrical repair run through the coalescer into the split unit's clock-gate enable and into ``u_coalescer.served_head`` and ``last_head``.

.. code-block:: text

   wns max -132.5
   tns max -49605.5

Timing repair did not run
-------------------------

Setup repair after the tree is where the next work lies. With the slow and fast corners loaded, ``repair_timing -setup`` printed its first line and made no move in 25 minutes:

.. code-block:: text

   [INFO RSZ-0099] Repairing 1206 out of 1206 (100.00%) violating endpoints...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -140.437 |  -158455.8 |   -53007.4 |   1206 | u_front.u_coalescer.served_head\[

With the slow corner alone it moved, at about 1.4 s a move, and reached -59 ps after 80 moves. It had not ended after 30 minutes, with or without ``-max_iterations 600``. Hold repair at both corners found 9,730 endpoints and made no move in 35 minutes.

The same repair on the same database, with the port delays given against the ideal clock instead of the register pins that ``at_mean_arrival`` names once the tree is built, made 790 moves in about two and a half minutes on four threads. Those port delays were wrong by the mean latency, so the run served only to time the moves, but it points at the reference pins of the port budgets as the cause of the slow updates. The next run will give the repair sessions numeric port delays from ``mean_clock_arrival`` and keep the reference pins for sign-off. Until then, ``flow/clock_repair.tcl`` and ``flow/global_route.tcl`` repair slew and capacitance only.

Global routing
--------------

Global routing with a layer adjustment of 0.25 on M2 to M7, the reserved M7 tracks and the keep-out found 3,599 clock nets and went into the router's extra iterations to remove overflow. It was still there, at iteration 26 of 50 after about three hours, when the run was stopped, so it gave no database and no overflow figure. The congestion map was not written, and its cause is not yet known.

What was not run
----------------

Detailed routing, fill, the stream, the hand-off views and the sign-off run were not reached. Hold was not repaired. No figure here comes from extracted parasitics.

.. image:: images/clock_tree.png
   :width: 100%

The picture is drawn by ``make layout-image`` from the database after the clock tree and electrical repair (``build/flow/clock_repair.odb``).
