Staging depth
=============

``STAGING_DEPTH`` sizes each writer's staging buffer and is the design's only sizing parameter. The specification allows 4 to 8 words, and 4 is the least that holds a writer's worst wait of 7 cycles at a bank. The plan counts about 48,000 placed cells.

The RTL was synthesized at SS with the project's Yosys script (flow/synth.tcl) at three depths. The runs were made on the working tree that became commit fec5ba2, before the writer arbitration change, and their folders are gone; the figures were copied from Yosys's statistics at the time.

.. list-table::
   :header-rows: 1

   * - ``STAGING_DEPTH``
     - cells after synthesis
   * - 4
     - 56,785
   * - 6
     - 63,649
   * - 8
     - 67,722

Each word of depth costs about 2,700 to 3,400 cells, most of them the 128-bit staging registers and their read muxes in the four writers. Placement then removes the ABC buffers (about 5,400) and adds port buffers, repair buffers and taps. So depth 4 comes nearest 48,000 placed cells, and it is kept.

After the arbitration change, synthesis at depth 4 gives 56,628 cells (11,934 DFFHQNx1 and 26 reset synchronizer flops), in the build of run place-1, commit ac15818.
