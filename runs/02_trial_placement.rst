===============================
Run 02: trial global placement
===============================

The trial netlist of run 01 was placed on an outline derived at 54% (core 272.70 x 134.19 um, die 277.02 x 138.51 um), with scan flops swapped after the floorplan and nine chains stitched after the first placement. With ideal clocks the worst setup slack was +17.0 ps and the total negative slack 0.

The worst paths are listed below.

===========================================================  ========
Path                                                         Slack ps
===========================================================  ========
``u_sched.gen_pci[1]`` to ``u_seqgen.n1[7]``                 17.0
``u_sched.gen_pci[1]`` to ``u_seqgen.n1[4]``                 26.0
``u_lane[6].lane_energy[10]`` to ``u_reduce.lanes_energy``   34.2
===========================================================  ========

Three changes came from reading the paths and the picture. Port buffers and electrical repair after placement removed 35 slew violations on long unit-to-unit wires, which had cost -24 ps. Repair may now resize scan flops, since weak SDFH flops driving long wires had left only +0.9 ps. A second placement after stitching pulled flops off their logic and cost -28 ps, so the chains are stitched without one. Fencing the accumulator into its column cost -273 ps, so it is held to 45% by a partial blockage instead.

A trial global route, outside the flow, used 24.9% of the tracks and left 20 tracks of overflow at bank 0's pin channel. Hold, shift-mode timing and IR drop were not checked in this run.
