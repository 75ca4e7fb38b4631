Floorplan
---------

The block is a flat rectangle, 1.4 times wider than high. The twelve SRAMs stand in three groups on the east side, each group as two rows of two macros with its own logic band between the rows. The west column holds everything that talks to the west, north and south edges. The flow builds the floorplan in four scripts, each of which finds its objects by query: ``flow/floorplan.tcl`` (outline), ``flow/macros.tcl`` (macros, halos and bands), ``flow/pins.tcl`` (signal pins) and ``flow/pdn.tcl`` (power grid and supply taps).

::

   north: core_clk, ptp_, ref_, test and BIST pins (over the west column)
   +-------------------+----------------------------------------------+
   |                   | STG0 R0              STG1 R0                 |
   | reference timing, |   aligner band                               | mem_w
   | DPLL, config,     | STG2 MX              STG3 MX                 |
   | BIST sequencer    | ING0 R0        ING1 R0         | scheduler,  |
   |                   |   ingress band                 | frame       | mem_aw, mem_ar, mem_b
   | ingress (net_clk) | ING2 MX        ING3 MX         | pointers    |
   | rx_axis, cfg_axis | RA0 R0               RA1 R0                  |
   |                   |   read-ahead band                            | mem_r
   | video out         | RA2 MX               RA3 MX                  |
   +-------------------+----------------------------------------------+
   south: vid_clk, vout_ (under the west column)

Outline
~~~~~~~

The core was sized once, at RTL freeze, for 52% utilization with the macros counted:

   core area = (cell area after scan + macro area) / 0.52, width = 1.4 x height

The cell area is the synthesized standard-cell area without the mapper's buffers, with every flop counted at its scan twin's area (sg13g2_dfrbpq_1 at 63.5 um2 for 49.0 um2, for example) and one tie cell for every tied pin, because scan replacement and tie repair follow the floorplan. The twelve macros cover 1,130,511 um2, eight single-port macros of 784.48 x 118.78 um and four two-port macros of 702.83 x 136.97 um. The plan's 760,000 um2 of cells gave a core of 2,256 x 1,612 um. The die adds 9.6 um (20 sites) on the east and west sides and 7.56 um (two rows) on the north and south sides for the pins.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Planned
     - Frozen
   * - Cells without buffers
     - 31,000
     - 89,615
   * - Core
     - 2,256 x 1,612 um
     - 2,861.76 x 2,044.98 um (5,962 sites by 541 rows)
   * - Die
     -
     - 2,880.96 x 2,060.10 um
   * - Starting utilization with macros
     - 52%
     - 52.0%
   * - West column
     - about 600 um
     - 1,212.8 um

The frozen column is the placed run of commit b093276 at RTL freeze (run record "Placed run with the RTL fixes and setup repair"). Its logic had 2.9 times the planned cell count, so the outline grew with it. ``flow/floorplan.tcl`` now builds the core as 5,962 sites by 541 rows whatever the cell area, so a later RTL change moves only the starting utilization (see Size as built). The cells by unit are written to ``build/fsync/reports/cells_by_unit.txt`` at each run.

Macro rows
~~~~~~~~~~

Each macro has its pins on its bottom edge (Metal2), so a row in orientation R0 faces south and a row in MX faces north. Every group faces its own band with both rows, and rows of neighbouring groups stand back to back.

.. list-table::
   :header-rows: 1

   * - Row, north to south
     - Instances
     - Macro
     - Orientation
   * - STG0, STG1
     - ``u_staging_ram[0]``, ``[1]``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - R0
   * - STG2, STG3
     - ``u_staging_ram[2]``, ``[3]``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - MX
   * - ING0, ING1
     - ``u_ingress_ram[0]``, ``[1]``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - R0
   * - ING2, ING3
     - ``u_ingress_ram[2]``, ``[3]``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - MX
   * - RA0, RA1
     - ``u_readahead_ram[0]``, ``[1]``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - R0
   * - RA2, RA3
     - ``u_readahead_ram[2]``, ``[3]``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - MX

Write staging sits against the north edge, next to the north supply taps, because the aligner and staging banks carry the power-virus load's peak current. The two macros of a row leave a 40 um channel for the buses between bands. The macro rows are 20 + 784.48 + 40 + 784.48 + 20 = 1,648.96 um wide, and the west column takes the rest of the width. The ingress rows are 1,485.66 um wide with their halos, which leaves a column of about 160 um at their east end for the scheduler and frame pointers, beside the ``mem_aw``, ``mem_ar`` and ``mem_b`` pins. ``place_macro`` moves each macro by a fraction of a site so that its pins land on the Metal2 tracks.

Halos and channels
~~~~~~~~~~~~~~~~~~

Every macro keeps a 20 um halo on all sides. The rows are cut under each macro and its halo, and a hard placement blockage covers the same area, because global placement otherwise lets a few hundred cells overlap the halos. The 40 um channels inside a row and the 40 um gaps between back-to-back rows therefore hold no rows. Each of them also carries a soft placement blockage, so that logic stays out of the channel mouths even where a halo is later trimmed, and only repair buffers may use them.

Bands
~~~~~

The six rows and their halos take 4 x 118.78 + 2 x 136.97 + 12 x 20 = 989.06 um of the 2,044.98 um core height, which leaves 1,055.92 um for the three bands. ``flow/macros.tcl`` shares it in proportion to the synthesized area of the units whose logic faces each group, which gives the aligner band 342.2 um, the ingress band 454.7 um and the read-ahead band 259.0 um with the release run's synthesis. It then places the rows from the south edge upwards, each moved up to the next row boundary, and puts the north staging row against the north edge. The aligner band takes what the rounding leaves and comes out 13.4 um short of its share:

.. list-table::
   :header-rows: 1

   * - Band
     - Units
     - Height between halos
     - Planned density
   * - Aligner
     - ``fsync_aligner`` (with the staging write, DOUT capture and W path)
     - 328.8 um (86 rows)
     - 60.5%
   * - Ingress, with the east column
     - ``fsync_parser``, ``fsync_scheduler``, ``fsync_frame_pointers``
     - 458.1 um (120 rows)
     - 53.5%
   * - Read-ahead
     - ``fsync_unpacker``
     - 260.8 um (68 rows)
     - 57.9%
   * - West column
     - ``fsync_ingress``, ``fsync_config``, ``fsync_dpll``, ``fsync_mbist``, ``fsync_video_out`` and the top
     - full height
     - 22.3%

The planned density is the macro stage's report with the release run's synthesis, and it assumes that each unit is placed inside its own band. Global placement runs at a target density of 60%, below the limit of 65% for any band, and ``flow/global_place.tcl`` and ``scripts/check_floorplan.sh`` report the density that each band actually starts from.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Place
     - Layers
   * - West
     - ``rx_axis_*``, ``cfg_axis_*``, ``net_clk``, ``net_rst_n``
     - beside the ingress group
     - Metal3, Metal5
   * - East
     - ``mem_w*``
     - beside the aligner band
     - Metal3, Metal5
   * - East
     - ``mem_aw*``, ``mem_ar*``, ``mem_b*``
     - beside the ingress group and the scheduler column
     - Metal3, Metal5
   * - East
     - ``mem_r*``
     - beside the read-ahead band
     - Metal3, Metal5
   * - South
     - ``vout_*``, ``vid_clk``, ``vid_rst_n``
     - under the west column
     - Metal2, Metal4
   * - North
     - ``core_clk``, ``core_rst_n``, ``ptp_*``, ``ref_frame_pulse``, test and BIST pins
     - over the west column
     - Metal2, Metal4

The pin placer spreads each group over its range at least 0.96 um apart and keeps 20 um from the corners. Signals route on Metal1 to TopMetal1. TopMetal2 belongs to the chip grid, and the block puts nothing on it.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Purpose
   * - Metal1
     - east to west
     - 0.44 um
     - every row
     - cell rails
   * - Metal4
     - north to south
     - 2 um
     - a 48th of the width, VDD 30 um west of VSS
     - joins the rails to the straps above, under each TopMetal1 strap and three times between
   * - Metal5
     - east to west
     - 2 um
     - 30.24 um per pair
     - lateral feed between TopMetal1 straps
   * - Metal5, aligner band
     - east to west
     - 4 um, added between the others
     - 30.24 um per pair
     - the virus load's peak current
   * - Metal5, staging macros
     - east to west
     - 3 um
     - 10 um per pair
     - macro grid over the staging rows
   * - Metal5, other macros
     - east to west
     - 2 um
     - 15 um per pair
     - macro grid over the ingress and read-ahead rows
   * - TopMetal1
     - north to south
     - 20 um
     - a twelfth of the width, VDD 30 um west of VSS
     - straps over the whole block, ending in the supply taps

Every Metal5 strap of the core grid is centred on a rail of its own net, VDD on the odd row edges and VSS on the even ones, so that it never covers the via stack from a rail of the other net. The macro grids cross the SRAMs' Metal4 supply stripes (``VDD!``, ``VDDARRAY!`` and ``VSS!``, every 11.24 um on the single-port macros and 17.7 um on the two-port ones) and connect them to Metal5 and TopMetal1. ``VDDARRAY!`` joins ``VDD``.

The first grid joined the rails to the straps only under each TopMetal1 strap, with 8 um TopMetal1 straps. The rails west of the first strap pair then ran 225 um from their only join, and the whole sign-off run of that layout measured 3.0% of static drop on each rail against 1.6% (run record "First routed block and whole sign-off run"). An analysis of both grids on the same placed database (OpenROAD's ``analyze_power_grid`` at the slow corner, with the placed cells' estimated power and the supply taps as sources) gave a worst VDD drop of 86.9 mV with the first grid, 35.8 mV with Metal4 joins every 120 um and 20 um TopMetal1 straps, and 24.1 mV with the joins every 60 um. The mean drop fell from 20.3 to 10.3 mV. The grid has the last of these.

The supply pins are the chip grid's six taps per rail. They are TopMetal1 landings of 20 x 20 um on the north and south edges, on the strap pairs centred at one sixth, one half and five sixths of the die width, with VDD 30 um west of VSS. A strap pair every twelfth of the width puts pairs exactly at those three places. ``check_power_grid`` must find every supply shape connected, and the script fails otherwise.

Checks
~~~~~~

``make ci-flow`` runs the flow through global placement, reads each mode's constraints on the placed database and fails on an unconstrained endpoint, on an object pattern or exception that matches nothing, on a macro that is not fixed, outside the core, off the grid, overlapping or in another orientation than R0 or MX, and on an unconnected supply pin or grid.

``scripts/check_floorplan.sh`` holds the database that placement starts from, and the placed database, to these targets:

* aspect ratio and 52% starting utilization
* every flop a scan flop
* macro groups, rows, orientations and channels
* halos free of cells, and the soft blockages
* pin edges and layers, and the supply taps
* nothing on TopMetal2, and no flow script routing above TopMetal1
* each band's density at most 65%
* the eight scan chains, each from its ``scan_in`` to its ``scan_out`` through flops of one clock domain and never ending on a synchronizer's first stage

Before the chains are stitched it lists them as pending and does not pass them.
