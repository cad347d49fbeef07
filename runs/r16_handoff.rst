R16 hand-off: the views of the frozen layout and a stand-alone SDC for each mode
================================================================================

We built the hand-off folder from the finished layout of R16 (commit 83610f4) with ``make handoff RUN=R16`` and the
scripts of commit a7dd3f3, on two threads. No flow stage ran again, because every stage's inputs still matched its
stamp, and the manifest says so. The GDS was held with make's ``-o``, since a fresh checkout is newer than the GDS
built from it. The SDF rule is not on this branch, so ``final_ss.sdf`` and ``final_ff.sdf`` were stand-in files of 133
bytes, and the manifest lists them as they were.

Extraction corners
------------------

The kit's RC rules hold a single density model, and extraction takes that model alone. The kit therefore has one
extraction corner, and the one SPEF of the layout (285,638,838 bytes) serves SS and FF. The manifest states this, and
its writer stops if the rules ever hold more than one model.

Stand-alone SDC
---------------

Each mode's file is written on the final layout and its SPEF, with SS and FF loaded, after the committed SDC has been
read with the trees built. The budget helper's result then stands in the file as one named register for each clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - Modes
   * - core_clk
     - ``u_writer.rcv_nxt[19][2]``
     - func, capture
   * - rx_clk
     - ``u_seg_fifo.desc_mem[28][23]``
     - func, capture
   * - ring_clk, scan_clk on the ring ports
     - ``u_ring_node.out_word_q[16]``
     - func, capture
   * - scan_clk
     - ``g_engine[1].u_engine.consumed[5]``
     - shift

Read alone into a fresh session, every file gave exactly the committed SDC's worst setup and hold slack for every
path group at both corners, over all paths, the paths from the inputs and the paths to the outputs.

.. list-table::
   :header-rows: 1

   * - Mode
     - Figures
     - Timed
     - Largest difference (ps)
   * - func
     - 72
     - 44
     - 0.000
   * - shift
     - 72
     - 28
     - 0.000
   * - capture
     - 72
     - 44
     - 0.000

The check failed on two copies of the func file, each with one line removed, while the shift and capture files beside
them passed:

.. list-table::
   :header-rows: 1

   * - Line removed
     - Figures that moved
     - Example (ps)
   * - ``set_clock_uncertainty -hold 8.0000 core_clk``
     - 6 of 72
     - func_slow core_clk hold 27.749 to 35.749
   * - the eg_ready ``-max`` input delay
     - 3 of 72
     - func_slow core_clk setup from the inputs 19.475 to 109.001

In the second case the worst core_clk slack over all paths at FF did not move, so only the rows of the inputs showed
the loss.

Choice of reference register
----------------------------

Sign-off reads each mode and corner in a session of its own, where the helper picks the register nearest the mean
arrival at that corner alone. A file can name one register only. We first wrote the files from an SS session and
compared them with the committed SDC read one corner to a session. SS matched exactly, but at FF the port paths moved
by up to 5.8 ps (func core_clk setup to the outputs, 229.963 to 224.196), and shift-mode scan_clk hold read 7.343 ps
where the committed SDC read 4.784, which is optimistic on the block's tightest hold corner. With SS and FF loaded
together the helper ranks the registers by their larger distance from the two means:

.. list-table::
   :header-rows: 1

   * - Against the committed SDC, one corner a session
     - Written at SS alone
     - Written at SS and FF
   * - SS, largest change
     - 0.000
     - 0.19 hold, 6.70 setup (shift, scan_clk outputs, 4,315 ps of slack)
   * - FF, largest change
     - 2.56 hold, 5.77 setup
     - 0.000

We kept the files written at both corners.

Not checked
-----------

- The sign-off command has not read the hand-off files. Its helper runs in another timer and may rank a different
  register first.
- The read-back compares the worst figure of each group and path set, so a constraint lost on a port that is not the
  worst of its group goes unseen.
- The SDF files were stand-ins.
- The Liberty models were not compared with flat timing. They leave out the exceptions given with ``-to`` or
  ``-through``, which are the crossings' bounds, and only the functional mode has a model.
