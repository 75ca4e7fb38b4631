First synthesis at full size
============================

The first synthesis of the whole design (every unit, all twelve SRAMs) ran at 06:03 on the RTL of commit 37641aa, with ``make synth`` (ORFS synthesis with ``ABC_AREA = 1``, mapped at the slow corner, then one flat netlist). It took 166 s.

Cells by unit, without the mapper's buffers, from ``build/fsync/reports/cells_by_unit.txt``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Cells
     - Area (um2)
   * - ``fsync_aligner``
     - 5,000
     - 18,316
     - 317,498
   * - ``fsync_scheduler``
     - 4,500
     - 11,614
     - 197,926
   * - ``fsync_config``
     - 3,500
     - 11,238
     - 188,464
   * - ``fsync_unpacker``
     - 3,000
     - 10,318
     - 245,104
   * - ``fsync_video_out`` (depth 8)
     - 3,500
     - 8,655
     - 157,914
   * - ``fsync_parser``
     - 3,200
     - 7,540
     - 118,488
   * - ``fsync_frame_pointers``
     - 1,500
     - 7,174
     - 104,959
   * - ``fsync_dpll``
     - 3,000
     - 7,082
     - 117,633
   * - ``fsync_ingress``
     - 1,800
     - 2,580
     - 48,410
   * - ``fsync_mbist``
     - 2,000
     - 240
     - 4,160
   * - top, wrappers and collars
     - 500
     - 3,198
     - 86,623
   * - Total
     - 31,000
     - 87,955
     - 1,587,179

The netlist has 19,771 flip-flops, which take 61% of the cell area. The largest groups are the aligner's eight 256-bit partial words with their byte merge, the unpacker's eight lanes (one word and a residue of four pixels each), the scheduler's four-beat W buffer, the configuration unit's 32-word answer FIFO and register read-back, and the output FIFOs. Because no flip-flop of the kit has an enable, every register that holds its value costs a multiplexer as well.

Decision on ``OUT_FIFO_DEPTH``
------------------------------

Each pixel of output FIFO depth costs about 670 cells over the eight flows (8,197 cells at depth 7, 9,358 at depth 12). With the rest of the design at about 80,000 cells, no allowed depth comes near 31,000, so the depth was set to the floor that the video output plan derives, 7, the smallest safe value. The count is reported as it stands. No function was cut and nothing was added to reach a size.

Consequences
------------

The outline follows the synthesized area at 52% utilization, so the core is 2,862 x 2,045 um instead of the planned 2,256 x 1,612 um, and the west column is 1,213 um wide instead of about 600 um. The locked limit ``cells = 62000`` is the planned size's ceiling; the sign-off size check allows 1.5 times it (93,000 logic cells) in the synthesized netlist, so the design passes that check with little room. The planned 31,000 cells is missed by a factor of 2.9, and this stands as an open item.
